# CLOCK TRIM ON THE EXTRACTION
# The clock stage balanced the branches on estimated wires, and in run 22 the
# register tree and the cfg_clk tree came out about 45 ps faster once
# extracted. Each branch's error is read here on the extraction, at SS. The
# correction is then made on placement estimates, since an edited net loses
# its extracted parasitics: every branch's target is its estimated arrival
# before any edit plus that error, and it is brought there by whole delay
# buffers ahead of its nearest chain cell and then by flavour swaps along its
# chain. Some SRAM branches start below the register tree's chain, so their
# targets are set before that chain moves. The extraction is read again for
# the timing repair that follows, and the next round's extraction judges the
# result.
source flow/redwing_dpd/eco_clock.tcl
set db [ord::get_db]
set trim_tolerance [expr {$delay_step / 2}]
set swap_tolerance [expr {$delay_trim_step / 2}]
set most_added 6

set branches [eco_clock_branches]
set errors {}
foreach branch $branches {
    lassign $branch name net arrival_script aim
    dict set errors $name [expr {$aim - [uplevel #0 $arrival_script]}]
}

set_wire_rc -clock -layer M5
estimate_parasitics -placement
set targets {}
foreach branch $branches {
    lassign $branch name net arrival_script aim
    dict set targets $name [expr {[uplevel #0 $arrival_script] + [dict get $errors $name]}]
}

proc eco_arrival {arrival_script} {
    estimate_parasitics -placement
    return [uplevel #0 $arrival_script]
}

proc eco_trim {name net arrival_script error target} {
    set start [uplevel #0 $arrival_script]
    set arrival $start
    set added 0
    set swaps 0

    # Whole delay buffers, ahead of the chain cell nearest the sinks.
    while {$arrival < $target - $::trim_tolerance && $added < $::most_added} {
        set nearest [lindex [eco_chain $net] 0]
        if {$nearest eq ""} {
            error "$name has no delay chain to lengthen"
        }
        set input [[$nearest findITerm A] getNet]
        insert_buffer -buffer_cell $::delay_buffer -net [get_nets [$input getName]] \
            -buffer_name ${name}_eco_delay -net_name ${name}_eco_delayed
        set arrival [eco_arrival $arrival_script]
        incr added
    }

    # Flavour swaps, nearest first, while each brings the arrival nearer. A
    # branch that is late only moves to faster flavours: removing a delay
    # buffer stopped the incremental global route with GRT-0703 (run 23).
    # The SRAM branches below the register tree's chain are the ones that can
    # come out late, since the chain's delay buffers move them too.
    foreach inst [eco_chain $net] {
        set family [eco_flavours [[$inst getMaster] getName]]
        while {abs($target - $arrival) >= $::swap_tolerance} {
            set master [[$inst getMaster] getName]
            set index [expr {[lsearch $family $master] + ($target > $arrival ? -1 : 1)}]
            if {$index < 0 || $index >= [llength $family]} {
                break
            }
            $inst swapMaster [$::db findMaster [lindex $family $index]]
            set trimmed [eco_arrival $arrival_script]
            if {abs($target - $trimmed) >= abs($target - $arrival)} {
                $inst swapMaster [$::db findMaster $master]
                set arrival [eco_arrival $arrival_script]
                break
            }
            set arrival $trimmed
            incr swaps
        }
    }
    puts [format "ECO clock trim %s: %+.1f ps on the extraction; %d delay buffers added, %d swaps; estimate %.1f ps to %.1f ps against %.1f ps" \
        $name $error $added $swaps $start $arrival $target]
}

foreach branch $branches {
    lassign $branch name net arrival_script aim
    eco_trim $name $net $arrival_script [dict get $errors $name] [dict get $targets $name]
}

# The extraction again for every net it holds; the edited nets keep their
# estimates.
read_eco_parasitics
