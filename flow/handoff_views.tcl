source flow/$::env(LEVEL)/settings.tcl
source flow/libraries.tcl
read_db $::env(INPUT_DB)
source flow/wires.tcl

# CONSTRAINTS
# As for the lane's own views, the timing model is written from the SDC with
# set_driving_cell left out, since the model would count the clock port's
# driving cell into every arc.
rename set_driving_cell set_driving_cell_for_flow
proc set_driving_cell {args} {}
source flow/constraints.tcl
rename set_driving_cell {}
rename set_driving_cell_for_flow set_driving_cell

# Without their generated clocks, the forwarded clock ports are outputs
# clocked from core_clk, so a generated clock that the next level defines on
# each of them finds its master.
delete_generated_clock [get_clocks $::env(FORWARDED_CLOCKS)]

# PARASITICS
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# The timing is found once before the model is written. Without it the model
# left out the wires of the output nets, and the lane's clock-to-output arcs
# came out 11 ps faster than report_checks times the same paths.
report_clock_latency -include_internal_latency

# FORWARDED CLOCK GATE
# OpenSTA passes no rising edge through a clock gate whose enable it holds at
# a constant, so the tied enable is declared unknown.
if {$forwarded_clock_gate ne ""} {
    set_logic_dc [get_pins $forwarded_clock_gate/ENA]
}

# VIEWS
set level $::env(LEVEL)
set views $::env(VIEWS_DIR)
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
write_timing_model -library_name ${level}_[string tolower $corner] $views/${level}_$corner.lib
