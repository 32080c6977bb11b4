# CLOCK TRIM ON THE EXTRACTION
# The clock stage balanced the branches on estimated wires, and in run 22 the
# register tree and the cfg_clk tree came out about 45 ps faster once
# extracted. Each branch's error is read here on the extraction at SS, and at
# FF from the previous round's FF check, and corrected in whole delay
# buffers, each worth the mean delay of the branch's own delay buffers on
# the extraction, inserted ahead of the chain cell nearest the sinks. Some
# SRAM branches start below the register tree's chain, so the delay added
# there counts towards their error first. What is left is taken up by
# swapping the branch's delay buffers between flavours, each swap measured
# on the extraction, which a swap keeps (about 4 ps a swap at SS). The next
# round's extraction judges the result.
#
# Run 24 balanced at SS alone and left cfg_clk 41.9 ps early at FF, since
# its path is mostly delay buffers, which keep 0.585 of their SS delay at FF,
# while the trunk's wires and the lanes' trees keep about 0.65. A branch is
# therefore aimed at the SS correction that leaves the smaller of its two
# corners' errors largest, and a branch that needs more delay at FF than its
# buffers bring first has its delay buffers made SLVT, which keep 0.62.
#
# The timer is given no estimated parasitics here. In the first trial of
# run 23 the trim estimated from placement after each edit, and the repair
# that followed then re-estimated every net it resized the same way: the
# capture SRAM's long read wire looked mended by four threshold swaps and
# missed setup by 79.9 ps once extracted.
source flow/redwing_dpd/eco_clock.tcl
set db [ord::get_db]
set swap_tolerance [expr {$delay_trim_step / 2}]
set delay_flavours [eco_flavours $delay_buffer]
set fast_buffer [lindex $delay_flavours end]

proc flavour_of {master} {
    regexp {_(R|L|SL)$} $master -> flavour
    return $flavour
}

proc ratio_of {master} {
    return [dict get $::flavour_ratios [flavour_of $master]]
}

proc cell_delay {inst} {
    set name [$inst getName]
    return [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
}

proc delay_cells {net} {
    set cells {}
    foreach inst [eco_chain $net] {
        if {[[$inst getMaster] getName] in $::delay_flavours} {
            lappend cells $inst
        }
    }
    return $cells
}

# The SS correction x that leaves the larger of |ss - x| and |ff - ratio x|
# smallest.
proc balanced_correction {ss ff ratio} {
    set best $ss
    set best_error [expr {max(0.0, abs($ff - $ratio * $ss))}]
    foreach x [list [expr {($ss + $ff) / (1 + $ratio)}] [expr {($ss - $ff) / (1 - $ratio)}] [expr {$ff / $ratio}]] {
        set error [expr {max(abs($ss - $x), abs($ff - $ratio * $x))}]
        if {$error < $best_error} {
            set best $x
            set best_error $error
        }
    }
    return $best
}

# Whether a branch's sinks lie below the net of another, found by following
# the clock's buffers up from the branch's net.
proc below {branch other} {
    set net [lindex $branch 1]
    set target [[lindex $other 1] getName]
    while {$net ne "NULL"} {
        if {[$net getName] eq $target} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [set input [[$driver getInst] findITerm A]] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# The retry of the ECO's detailed routing is defined here, since the
# ECO sources this file before it routes.
source flow/redwing_dpd/eco_route.tcl

# LEAF REACH
source flow/redwing_dpd/clock_reach.tcl
move_far_sinks $leaf_reach

# LANE TRUNK
# The clock stage trims the trunk on global routes. In run 34 the east half
# then reached its lane pins 16 ps after the west half once extracted, since
# the trim had made its level 1 buffer LVT, and lanes 6 and 7 a further
# 18 ps later, on a level 2 net that also carries three SRAM branches. The
# lanes' pins spread over 35 ps at SS, and the block's skew with them. Level
# by level from the root, every trunk buffer is first made SLVT, and then
# each buffer whose lanes are early against the latest of its level moves to
# a slower flavour while that brings their mean arrival nearer. Each swap is
# measured on the extraction, before the branches below read their errors.
proc trunk_lane_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            continue
        } elseif {[[$inst getMaster] getName] eq "dpd_lane"} {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        } elseif {[regexp {^trunk_\d+_\d+$} [$inst getName]]} {
            lappend pins {*}[trunk_lane_pins [[$inst findITerm Y] getNet]]
        }
    }
    return $pins
}

proc mean_pin_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

set trunk_flavours [eco_flavours $trunk_buffer]
foreach level {1 2} {
    set trunk_branches {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^trunk_${level}_\\d+\$" [$inst getName]]} {
            lappend trunk_branches $inst [trunk_lane_pins [[$inst findITerm Y] getNet]]
            $inst swapMaster [$db findMaster [lindex $trunk_flavours end]]
        }
    }
    set latest [tcl::mathfunc::max {*}[lmap {inst pins} $trunk_branches {mean_pin_arrival $pins}]]
    foreach {inst pins} $trunk_branches {
        set start [mean_pin_arrival $pins]
        set arrival $start
        while {$latest - $arrival > $swap_tolerance} {
            set master [[$inst getMaster] getName]
            set index [lsearch -exact $trunk_flavours $master]
            if {$index <= 0} {
                break
            }
            $inst swapMaster [$db findMaster [lindex $trunk_flavours $index-1]]
            set trimmed [mean_pin_arrival $pins]
            if {abs($latest - $trimmed) >= abs($latest - $arrival)} {
                $inst swapMaster [$db findMaster $master]
                break
            }
            set arrival $trimmed
        }
        puts [format "ECO trunk trim %s: %s, lanes at %.1f ps to %.1f ps against %.1f ps at SS" \
            [$inst getName] [[$inst getMaster] getName] $start $arrival $latest]
    }
}

# FF OFFSETS
set fast_offsets {}
set fast_steps {}
set stream [open $::env(FAST_CLOCK_FILE)]
while {[gets $stream line] >= 0} {
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]] || ![string is double -strict [lindex $line 2]]} {
        error "$::env(FAST_CLOCK_FILE): cannot read '$line'"
    }
    dict set fast_offsets [lindex $line 0] [lindex $line 1]
    dict set fast_steps [lindex $line 0] [lindex $line 2]
}
close $stream

# Every error and step is read before the first edit.
set branches [eco_clock_branches]
set slow_errors {}
set fast_errors {}
set ratios {}
set steps {}
foreach branch $branches {
    lassign $branch name net arrival_script aim
    if {![dict exists $fast_offsets $name]} {
        error "$::env(FAST_CLOCK_FILE) has no offset for $name"
    }
    set step [buffer_delay $net]
    dict set slow_errors $name [expr {$aim - [uplevel #0 $arrival_script]}]
    dict set fast_errors $name [expr {-[dict get $fast_offsets $name]}]
    dict set steps $name $step
    if {[llength [delay_cells $net]]} {
        dict set ratios $name [expr {min(0.9, max(0.3, [dict get $fast_steps $name] / $step))}]
    } else {
        dict set ratios $name [ratio_of $delay_buffer]
    }
}

set added_slow {}
set added_fast {}
foreach branch $branches {
    lassign $branch name net arrival_script aim
    set slow [dict get $slow_errors $name]
    set fast [dict get $fast_errors $name]
    set ratio [dict get $ratios $name]
    set step [dict get $steps $name]
    foreach other $branches {
        set other_name [lindex $other 0]
        if {$other_name ne $name && [dict exists $added_slow $other_name] && [below $branch $other]} {
            set slow [expr {$slow - [dict get $added_slow $other_name]}]
            set fast [expr {$fast - [dict get $added_fast $other_name]}]
        }
    }
    set start_slow $slow
    set start_fast $fast
    set slow_change 0.0
    set fast_change 0.0

    # FLAVOURS
    # Where FF needs more delay than the branch's buffers bring along with
    # SS's correction, its delay buffers become SLVT one at a time, nearest
    # the sinks first, and its new buffers are SLVT too.
    set insert_buffer $delay_buffer
    set flavour_swaps 0
    if {$fast - $ratio * $slow > $swap_tolerance} {
        set insert_buffer $fast_buffer
        set fast_ratio [ratio_of $fast_buffer]
        foreach inst [delay_cells $net] {
            set master [[$inst getMaster] getName]
            if {$master eq $fast_buffer || $fast - $fast_ratio * $slow <= 0} {
                continue
            }
            set before [uplevel #0 $arrival_script]
            set delay_before [cell_delay $inst]
            $inst swapMaster [$db findMaster $fast_buffer]
            set change [expr {[uplevel #0 $arrival_script] - $before}]
            set fast_delta [expr {$fast_ratio * ($delay_before + $change) - [ratio_of $master] * $delay_before}]
            set slow [expr {$slow - $change}]
            set fast [expr {$fast - $fast_delta}]
            set slow_change [expr {$slow_change + $change}]
            set fast_change [expr {$fast_change + $fast_delta}]
            incr flavour_swaps
        }
        set ratio $fast_ratio
        set step [expr {$step * [dict get $flavour_delays SL] / [dict get $flavour_delays [flavour_of $delay_buffer]]}]
    }

    # DELAY BUFFERS
    # SLVT buffers can only be slowed afterwards, so their count is rounded
    # down.
    set target [balanced_correction $slow $fast $ratio]
    if {$insert_buffer eq $fast_buffer} {
        set count [expr {max(0, int(floor($target / $step)))}]
    } else {
        set count [expr {max(0, int(round($target / $step)))}]
    }
    if {abs($target) < $swap_tolerance} {
        set count 0
    }
    for {set index 0} {$index < $count} {incr index} {
        set input [[[lindex [eco_chain $net] 0] findITerm A] getNet]
        insert_buffer -buffer_cell $insert_buffer -net [get_nets [$input getName]] \
            -buffer_name ${name}_eco_delay -net_name ${name}_eco_delayed
    }
    set slow_change [expr {$slow_change + $count * $step}]
    set fast_change [expr {$fast_change + $count * $step * $ratio}]

    # SWAPS
    # One flavour at a time on every delay buffer of the chain, nearest the
    # sinks first, while each brings the SS residual nearer the target.
    set residual [expr {$target - $count * $step}]
    set swaps 0
    foreach inst [delay_cells $net] {
        while {abs($residual) > $swap_tolerance} {
            set master [[$inst getMaster] getName]
            set index [lsearch -exact $delay_flavours $master]
            incr index [expr {$residual > 0 ? -1 : 1}]
            if {$index < 0 || $index >= [llength $delay_flavours]} {
                break
            }
            set before [uplevel #0 $arrival_script]
            $inst swapMaster [$db findMaster [lindex $delay_flavours $index]]
            set change [expr {[uplevel #0 $arrival_script] - $before}]
            if {abs($residual - $change) >= abs($residual)} {
                $inst swapMaster [$db findMaster $master]
                break
            }
            set residual [expr {$residual - $change}]
            set slow_change [expr {$slow_change + $change}]
            set fast_change [expr {$fast_change + $ratio * $change}]
            incr swaps
        }
    }
    dict set added_slow $name $slow_change
    dict set added_fast $name $fast_change
    puts [format "ECO clock trim %s: %+.1f ps at SS and %+.1f ps at FF to make up, %d made SLVT, %d delay buffers of %.1f ps added, %d swaps, %+.1f ps at SS and %+.1f ps at FF left" \
        $name $start_slow $start_fast $flavour_swaps $count $step $swaps \
        [expr {$start_slow - $slow_change}] [expr {$start_fast - $fast_change}]]
}

# SHIFT HOLD
# The inputs' hold in shift is mended here too, since this file is where the
# ECO takes the top's own work.
source flow/redwing_dpd/eco_shift_hold.tcl
