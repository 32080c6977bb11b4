source flow/dpd_lane/settings.tcl
source flow/scan.tcl
source flow/launch.tcl
set platform_dir $::env(PLATFORM_DIR)

# NETLIST
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
source flow/libraries.tcl
read_verilog $netlist
link_design dpd_lane

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# Cells are counted at their scan twins' area, since the swap follows. The row
# of eight lanes with its seven channels, and the SRAM band above it, must give
# a top of about 3:1. With a lane of width w and height h outside, that is
# (8 w + 7 gap + 2 margin) / 3 = h + band + 2 margin, which with the lane's
# core area fixes w by a quadratic.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
foreach {inst twin} [scan_twins $block] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$twin getWidth] * [$twin getHeight] - [$master getWidth] * [$master getHeight]}]
}
set cell_area [expr {$cell_area / $dbu / $dbu}]
set core_area [expr {$cell_area / $start_utilization}]

set m $lane_margin
set k [expr {(($lane_count - 1) * $lane_gap + 2 * $top_margin) / $aspect_ratio - $band_height - 2 * $top_margin - 2 * $m}]
set a [expr {double($lane_count) / $aspect_ratio}]
set b [expr {$k - 2 * $m * $a}]
set c [expr {-(2 * $m * $k + $core_area)}]
set width [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]

# The core width is a whole number of 0.432 um, a multiple of both the site
# and the M5 track pitch.
set core_width [expr {ceil(($width - 2 * $m) / 0.432) * 0.432}]
set core_height [expr {ceil($core_area / $core_width / 0.27) * 0.27}]
set die_width [expr {$core_width + 2 * $m}]
set die_height [expr {$core_height + 2 * $m}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "lane cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $core_width $core_height $die_width $die_height [expr {100 * $cell_area / $core_width / $core_height}]]

# SCAN FLOPS
puts "scan flops: [swap_to_scan $block]"

puts "SLVT launch flops: [launch_flops_to_slvt $launch_ports]"

# PINS
# Patterns take a bracket literally, as in rx_i[*.
proc ports_matching {block patterns} {
    set names {}
    foreach pattern $patterns {
        set glob [string map {[ \\[ ] \\]} $pattern]
        set found {}
        foreach bterm [$block getBTerms] {
            if {[string match $glob [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        if {![llength $found]} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

# Each pin is a short shape on the edge, six widths long, centred on the track
# nearest its share of the edge.
proc place_pin_on_track {block name x y} {
    set dbu [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $::pin_layer]
    set grid [[$block findTrackGrid $layer] getGridX]
    set offset [lindex $grid 0]
    set pitch [expr {[lindex $grid 1] - $offset}]
    set track [expr {$offset + round((($x * $dbu) - $offset) / $pitch) * $pitch}]
    set half [expr {[$layer getWidth] / 2}]
    set edge [expr {round($y * $dbu)}]
    set inner [expr {$edge == 0 ? 12 * $half : $edge - 12 * $half}]
    set bpin [odb::dbBPin_create [$block findBTerm $name]]
    odb::dbBox_create $bpin $layer [expr {$track - $half}] [expr {min($edge, $inner)}] [expr {$track + $half}] [expr {max($edge, $inner)}]
    $bpin setPlacementStatus PLACED
}

proc place_row {block names y from to} {
    set pitch [expr {($to - $from) / [llength $names]}]
    set x [expr {$from + $pitch / 2}]
    foreach name $names {
        place_pin_on_track $block $name $x $y
        set x [expr {$x + $pitch}]
    }
}

# The converter tile sets the south order: receive lane then transmit lane,
# each I[0..15], its clock, Q[0..15] and valid, evenly over the whole edge.
set south [ports_matching $block {rx_i[* rx_clk rx_q[* rx_valid tx_i[* tx_clk tx_q[* tx_valid}]
place_row $block $south 0 0 $die_width

# core_clk enters at the middle of the north edge, where the top's H-tree ends.
# Inputs from the sequencer and control take the west half, results and status
# for the band the east half.
set north_inputs [ports_matching $block {scan_mode scan_en scan_in[* core_rst_n buf_restart buf_start swap power_shift[* coef_we coef_addr[* coef_data[*}]
set north_outputs [ports_matching $block {power_avg[* buf_armed buf_started buf_ready buf_underflow buf_overflow cap_rx_i[* cap_rx_q[* cap_tx_i[* cap_tx_q[* scan_out[*}]
set middle [expr {$die_width / 2}]
place_pin_on_track $block core_clk $middle $die_height
place_row $block $north_inputs $die_height $m [expr {$middle - 1.0}]
place_row $block $north_outputs $die_height [expr {$middle + 1.0}] [expr {$die_width - $m}]

set placed [llength [concat $south $north_inputs $north_outputs core_clk]]
if {$placed != [llength [$block getBTerms]]} {
    error "$placed of [llength [$block getBTerms]] ports have a place"
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

write_db $::env(OUTPUT_DB)
