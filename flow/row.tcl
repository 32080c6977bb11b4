# ROW OF LANES
# The top's outline follows from the lane, so both levels read these.
set lane_count 8
set lane_gap 10.0                    ;# channel between lanes, 12 at most
set band_height 100.0                ;# SRAM band north of the lanes
set top_margin 2.16                  ;# core margin of the top on each side
set aspect_ratio 3.0                 ;# width over height of the top
