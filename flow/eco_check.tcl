source flow/$::env(LEVEL)/settings.tcl
source flow/libraries.tcl
read_db $::env(INPUT_DB)
source flow/wires.tcl
set ::clock_tree_built 1
if {$::env(MODE) eq "shift"} {
    set sdc constraints/$::env(LEVEL)_shift.sdc
}
source flow/constraints.tcl
source flow/launch.tcl
exclude_forwarded_outputs $forwarded_outputs
read_spef $::env(SPEF)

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
set line [format "ECO %s %s setup %.2f hold %.2f slew %d capacitance %d" $::env(MODE) $corner \
    $setup $hold [violations -max_slew] [violations -max_capacitance]]
puts $line
set results [open $::env(CHECK_FILE) w]
puts $results $line
close $results
