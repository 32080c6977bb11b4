# CLOCK BRANCHES ON THE EXTRACTION
# Each branch's arrival against its aim at SS and at FF, written for the
# next round's trim. Since run 24 the trim balances a branch between the two
# corners, so the round's miss counts what lies beyond branch_tolerance at
# either corner.
source flow/redwing_dpd/eco_clock.tcl
set clock_file [open $::env(CHECK_FILE).clock w]
foreach branch [eco_clock_branches $corner] {
    lassign $branch name net arrival_script aim
    set offset [expr {[uplevel #0 $arrival_script] - $aim}]
    set clock_miss [expr {$clock_miss + max(0.0, abs($offset) - $branch_tolerance)}]
    puts $clock_file [format "%s %.2f %.2f" $name $offset [buffer_delay $net]]
    puts [format "ECO clock %s: %+.1f ps against its aim of %.1f ps at %s" $name $offset $aim $corner]
}
close $clock_file
