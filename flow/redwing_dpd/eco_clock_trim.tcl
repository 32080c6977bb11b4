# CLOCK TRIM ON THE EXTRACTION
# The clock stage balanced the branches on estimated wires, and in run 22 the
# register tree and the cfg_clk tree came out about 45 ps faster once
# extracted. Each branch's error is read here on the extraction, at SS, and
# corrected in whole delay buffers, each worth the mean delay of the branch's
# own delay buffers on the extraction, inserted ahead of the chain cell
# nearest the sinks. Some SRAM branches start below the register tree's
# chain, so the delay added there counts towards their error first. What is
# left, early or late, is taken up by swapping the branch's existing delay
# buffers between flavours, each swap measured on the extraction, which a
# swap keeps (about 4 ps a swap at SS). The next round's extraction judges
# the result.
#
# The timer is given no estimated parasitics here. In the first trial of
# run 23 the trim estimated from placement after each edit, and the repair
# that followed then re-estimated every net it resized the same way: the
# capture SRAM's long read wire looked mended by four threshold swaps and
# missed setup by 79.9 ps once extracted.
source flow/redwing_dpd/eco_clock.tcl
set db [ord::get_db]
set trim_tolerance [expr {$delay_step / 2}]
set swap_tolerance [expr {$delay_trim_step / 2}]
set delay_flavours [eco_flavours $delay_buffer]

# The mean delay of a delay buffer in the branch's chain, input to output,
# late at SS, or delay_step where the chain has none.
proc buffer_delay {net} {
    set delays {}
    foreach inst [eco_chain $net] {
        if {[[$inst getMaster] getName] in $::delay_flavours} {
            set name [$inst getName]
            lappend delays [expr {[get_property [get_pins $name/Y] arrival_max_rise]
                - [get_property [get_pins $name/A] arrival_max_rise]}]
        }
    }
    if {![llength $delays]} {
        return $::delay_step
    }
    return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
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

# Every error and step is read before the first edit.
set branches [eco_clock_branches]
set errors {}
set steps {}
foreach branch $branches {
    lassign $branch name net arrival_script aim
    dict set errors $name [expr {$aim - [uplevel #0 $arrival_script]}]
    dict set steps $name [buffer_delay $net]
}

set added_delay {}
foreach branch $branches {
    lassign $branch name net arrival_script aim
    set error [dict get $errors $name]
    set step [dict get $steps $name]
    set upstream 0.0
    foreach other $branches {
        set other_name [lindex $other 0]
        if {$other_name ne $name && [dict exists $added_delay $other_name] && [below $branch $other]} {
            set upstream [expr {$upstream + [dict get $added_delay $other_name]}]
        }
    }
    set count [expr {max(0, int(round(($error - $upstream) / $step)))}]
    if {abs($error - $upstream) < $trim_tolerance} {
        set count 0
    }
    set existing [eco_chain $net]
    for {set index 0} {$index < $count} {incr index} {
        set input [[[lindex [eco_chain $net] 0] findITerm A] getNet]
        insert_buffer -buffer_cell $delay_buffer -net [get_nets [$input getName]] \
            -buffer_name ${name}_eco_delay -net_name ${name}_eco_delayed
    }

    # Flavour swaps of the delay buffers that were there before, nearest the
    # sinks first, while each brings the residual nearer zero.
    set residual [expr {$error - $upstream - $count * $step}]
    set swapped 0.0
    set swaps 0
    foreach inst $existing {
        while {abs($residual) > $swap_tolerance} {
            set master [[$inst getMaster] getName]
            set index [lsearch -exact $delay_flavours $master]
            if {$index < 0} {
                break
            }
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
            set swapped [expr {$swapped + $change}]
            incr swaps
        }
    }
    dict set added_delay $name [expr {$count * $step + $swapped}]
    puts [format "ECO clock trim %s: %+.1f ps on the extraction, %+.1f ps from the branches above it, %d delay buffers of %.1f ps added, %d swaps of %+.1f ps, %+.1f ps left" \
        $name $error $upstream $count $step $swaps $swapped $residual]
}
