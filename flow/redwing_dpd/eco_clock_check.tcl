# CLOCK BRANCHES ON THE EXTRACTION
# Each branch's arrival against its aim at SS. What lies beyond half a delay
# buffer's step either way counts in the round's miss.
source flow/redwing_dpd/eco_clock.tcl
set clock_tolerance [expr {$delay_step / 2}]
foreach branch [eco_clock_branches] {
    lassign $branch name net arrival_script aim
    set offset [expr {[uplevel #0 $arrival_script] - $aim}]
    set clock_miss [expr {$clock_miss + max(0.0, abs($offset) - $clock_tolerance)}]
    puts [format "ECO clock %s: %+.1f ps against its aim of %.1f ps" $name $offset $aim]
}
