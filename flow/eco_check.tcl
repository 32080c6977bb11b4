source flow/$::env(LEVEL)/settings.tcl
source flow/libraries.tcl
read_db $::env(INPUT_DB)
source flow/wires.tcl

# The parasitics come before the constraints, as in sign-off, so that the
# port budgets count from the same register.
read_spef $::env(SPEF)
set ::clock_tree_built 1
if {$::env(MODE) eq "shift"} {
    set sdc constraints/$::env(LEVEL)_shift.sdc
}
source flow/constraints.tcl
source flow/launch.tcl
exclude_forwarded_outputs $forwarded_outputs

# FIGURES
# Worst setup and hold slack in ps, and the number of slew and capacitance
# violations, at one corner. The transmit ports are left to sign-off and the
# lane window table, as in every flow stage.
proc violations {kind} {
    sta::redirect_string_begin
    report_check_types $kind -violators
    set text [sta::redirect_string_end]
    return [regexp -all -line {\(VIOLATED\)$} $text]
}

sta::redirect_string_begin
report_worst_slack -max
report_worst_slack -min
set text [sta::redirect_string_end]
if {![regexp {worst slack max (\S+)} $text -> setup] || ![regexp {worst slack min (\S+)} $text -> hold]} {
    error "no worst slack at $corner: $text"
}
# A level whose clock branches are balanced by hand adds, in functional mode,
# by how many ps in all they miss their aims beyond their tolerance, from
# flow/LEVEL/eco_clock_check.tcl.
set clock_miss 0.0
set eco_clock_check_script flow/$::env(LEVEL)/eco_clock_check.tcl
if {[file exists $eco_clock_check_script] && $::env(MODE) eq "func"} {
    source $eco_clock_check_script
}
set line [format "ECO %s %s setup %.2f hold %.2f slew %d capacitance %d clock %.2f" $::env(MODE) $corner \
    $setup $hold [violations -max_slew] [violations -max_capacitance] $clock_miss]
puts $line
set results [open $::env(CHECK_FILE) w]
puts $results $line
close $results
