source flow/$::env(LEVEL)/settings.tcl
source flow/libraries.tcl
read_db $::env(INPUT_DB)
source flow/wires.tcl

# SHIFT MODE HOLD
# The functional constraints leave scan_en free, so the chain links are
# repaired for hold with the functional clocks. Where a chain or an input
# meets a flop whose functional clock is another one, only the shift mode
# times the pair, so hold is repaired here under the shift constraints too.
set ::clock_tree_built 1
set sdc constraints/$::env(LEVEL)_shift.sdc
source flow/constraints.tcl

# CLOCK WIRES
# Estimated as the clock stage does. With the platform's 51 ohm/um the top's
# trunk and SRAM branches looked slow, and repair put 1,558 hold buffers on
# shift paths.
set_wire_rc -clock -layer M5

estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

write_db $::env(OUTPUT_DB)
