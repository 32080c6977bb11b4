if {![info exists flat_session]} {
    source scripts/sta_load.tcl
}
set results {}
set failures 0
set report_dir [required_env REPORT_DIR]
file mkdir $report_dir
set prefix $report_dir/flat_${mode}_$corner

# CLOCK GATES AND REGISTERS
# The timer stops the rising clock edge at a gate whose enable is tied on or
# whose test input a case analysis holds high, and passes the falling one.
# check_setup reports neither the gate nor the registers behind it, so every
# gate output and register clock pin is asked for a rising arrival.
proc arrives {pin} {
    set arrival [get_property $pin arrival_max_rise]
    return [expr {[string is double -strict $arrival] && abs($arrival) < 1e6}]
}

set stopped {}
foreach cell [get_cells -hierarchical -filter "is_clock_gate == 1" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {![arrives $pin]} {
            lappend stopped [get_full_name $pin]
        }
    }
}
# Spare flops have their clock pins tied low until a metal-only change wires
# them in, so they are counted apart.
set unclocked {}
set spare_flops {}
foreach cell [all_registers -cells] {
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
        if {![arrives $pin]} {
            if {[regexp {(^|/)spare_c\d+_r\d+_flop/} [get_full_name $pin]]} {
                lappend spare_flops [get_full_name $pin]
            } else {
                lappend unclocked [get_full_name $pin]
            }
        }
    }
}
set stream [open ${prefix}_unclocked.rpt w]
puts $stream [join [concat $stopped $unclocked] \n]
close $stream
result stopped_clock_gates [llength $stopped] max 0
result unclocked_registers [llength $unclocked] max 0
result unclocked_spare_flops [llength $spare_flops]

# CONSTRAINED ENDPOINTS
# The top's own sign-off judges its constraints at the top. Here only what the
# flat view adds is counted: lane endpoints with no check, and loops. The tx
# clock gates' enables, which the session declares unknown, and in shift mode
# the receive flops' D inputs, whose paths it proves false, are left out.
check_setup -verbose > ${prefix}_check_setup.rpt
set stream [open ${prefix}_check_setup.rpt]
set counts [dict create unconstrained 0 loops 0]
set section ""
while {[gets $stream line] >= 0} {
    if {[regexp {^Warning: There (?:is|are) (\d+) (.*)$} $line -> count what]} {
        set section [lindex [regexp -inline {unconstrained|loop} $what] 0]
        if {$section eq "loop"} {
            dict incr counts loops $count
        }
    } elseif {$section eq "unconstrained" && [string match u_lane* [string trim $line]]
              && [string trim $line] ni $forwarded_enables && [string trim $line] ni $held_receive_ends} {
        dict incr counts unconstrained
    }
}
close $stream
result lane_unconstrained_endpoints [dict get $counts unconstrained] max 0
result combinational_loops [dict get $counts loops] max 0

# SLACK
foreach {check side} {setup max hold min} {
    result ${check}_wns_ps [ps [sta::worst_slack_cmd $side]] min 0
    result ${check}_tns_ps [ps [sta::total_negative_slack_cmd $side]]
    report_checks -path_delay $side -group_path_count 20 -format end > ${prefix}_${check}_ends.rpt
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 2 > ${prefix}_${check}_paths.rpt
}

# OUTPUT PATHS
# The output budgets are where flat timing and the top's own sign-off must
# agree, so the worst paths to the outputs are kept apart from the rest.
foreach {check side} {setup max hold min} {
    report_checks -path_delay $side -to [all_outputs] -group_path_count 5 -format full_clock_expanded \
        -digits 2 > ${prefix}_${check}_outputs.rpt
}

# SUMMARY
set summary [open $prefix.results w]
puts $summary [join $results \n]
close $summary
if {$failures} {
    error "flat timing, $mode at $corner: $failures figures fail"
}
puts "flat timing, $mode at $corner: PASS"
