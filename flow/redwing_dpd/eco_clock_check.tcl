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

# LEAF REACH AND CLOCK PIN SLEW
# Sign-off holds every clock pin's slew to 60 ps at TT, which no other ECO
# check sees. Each ps by which a top register or SRAM clock pin passes 60 ps
# at this corner counts, and so does each register more than leaf_reach from
# its leaf buffer, which the trim then moves.
source flow/redwing_dpd/clock_reach.tcl
set clock_pin_slew_limit 60.0
foreach cell [all_registers -clock [all_clocks] -edge_triggered -cells] {
    if {[get_property $cell ref_name] eq "dpd_lane"} {
        continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
        set slew [get_property $pin slew_max_rise]
        if {$slew > $clock_pin_slew_limit} {
            set clock_miss [expr {$clock_miss + $slew - $clock_pin_slew_limit}]
            puts [format "ECO clock pin %s: %.1f ps of slew at %s" [get_full_name $pin] $slew $corner]
        }
    }
}
foreach sink [far_sinks $leaf_reach] {
    lassign $sink iterm root distance
    set clock_miss [expr {$clock_miss + 1.0}]
    puts [format "ECO clock reach %s/%s: %.1f um from its leaf buffer" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [expr {$distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# LANE TRUNK
# The lanes' clock pins count beyond 15 ps of spread, about one flavour swap
# of a trunk buffer at SS.
set lane_arrivals [lmap pin [get_pins u_lane*/core_clk] {get_property $pin arrival_max_rise}]
set lane_spread [expr {[tcl::mathfunc::max {*}$lane_arrivals] - [tcl::mathfunc::min {*}$lane_arrivals]}]
set clock_miss [expr {$clock_miss + max(0.0, $lane_spread - 15.0)}]
puts [format "ECO clock lane pins: %.1f ps of spread at %s" $lane_spread $corner]
