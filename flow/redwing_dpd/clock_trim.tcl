# CLOCK TRIM
# The clock stage balances on estimated wires, and in run 19 the trunk's long
# wires came out 16 to 26 ps slower once routed, so the top's registers and
# SRAMs were clocked early against the lanes. On the global routes the trunk's
# buffers, the delay cells of the balance chains and the SRAM branch buffers
# may be swapped between flavours, which share a footprint and keep the
# routes: the trunk's branches towards the latest of them, then each chain
# until its sinks come within half a step of their aim again.
source flow/redwing_dpd/clock_aim.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# Each trimmable master with its flavours, slowest first.
proc flavours_of {master} {
    return [lmap suffix {R L SL} {regsub {_(R|L|SL)$} $master _$suffix}]
}
set chain_families [list [flavours_of $delay_buffer] [flavours_of $sram_branch_buffer]]
set trunk_family [flavours_of $trunk_buffer]
set families [concat $chain_families [list $trunk_family]]

proc family {inst} {
    foreach family $::families {
        if {[[$inst getMaster] getName] in $family} {
            return $family
        }
    }
    return {}
}

# Trimmable cells in line above a net, nearest first.
proc chain_above {net} {
    set cells {}
    while {[set driver [$net getFirstOutput]] ne "NULL" && [family [$driver getInst]] in $::chain_families} {
        lappend cells [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $cells
}

# A swap leaves its nets without parasitics in the timer, so every swap is
# followed by a fresh estimate from the global routes.
proc swap {inst master} {
    $inst swapMaster [$::db findMaster $master]
    estimate_parasitics -global_routing
}

# Moves each cell a flavour at a time towards its slowest or fastest while
# that brings the arrival nearer its aim.
proc trim_chain {name cells arrival_script aim} {
    set arrival [uplevel #0 $arrival_script]
    set start $arrival
    set swaps 0
    foreach inst $cells {
        set family [family $inst]
        while {abs($aim - $arrival) >= 0.5 * $::delay_trim_step} {
            set master [[$inst getMaster] getName]
            set index [expr {[lsearch $family $master] + ($aim > $arrival ? -1 : 1)}]
            if {$index < 0 || $index >= [llength $family]} {
                break
            }
            swap $inst [lindex $family $index]
            set trimmed [uplevel #0 $arrival_script]
            if {abs($aim - $trimmed) >= abs($aim - $arrival)} {
                swap $inst $master
                break
            }
            set arrival $trimmed
            incr swaps
        }
    }
    puts [format "%s: %d cells, %d swapped, %.1f ps to %.1f ps against %.1f ps" \
        $name [llength $cells] $swaps $start $arrival $aim]
}

# TRUNK
# In the trial of run 20 the trunk's east half reached its lane pins 20 ps
# after the west half on the global routes, though both halves have the same
# cells and lengths. From the root down, each trunk buffer whose lanes' mean
# pin arrival is early against the latest of its level moves to a slower
# flavour.
proc lane_pins_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            continue
        } elseif {[[$inst getMaster] getName] eq "dpd_lane"} {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        } elseif {[[$inst getMaster] getName] in $::trunk_family} {
            lappend pins {*}[lane_pins_below [[$inst findITerm Y] getNet]]
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

foreach level {1 2} {
    set branches {}
    foreach inst [$block getInsts] {
        if {[regexp "^trunk_${level}_\\d+\$" [$inst getName]]} {
            lappend branches $inst [lane_pins_below [[$inst findITerm Y] getNet]]
        }
    }
    set latest [tcl::mathfunc::max {*}[lmap {inst pins} $branches {mean_arrival $pins}]]
    foreach {inst pins} $branches {
        trim_chain [$inst getName] [list $inst] [list mean_arrival $pins] $latest
    }
}

set aim [register_aim]
foreach {net_name clock} {core_registers_clock core_clk cfg_clock cfg_clk} {
    trim_chain $net_name [chain_above [$block findNet $net_name]] [list mean_register_arrival [get_clocks $clock]] $aim
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        trim_chain [$inst getName] [chain_above [[$inst findITerm clk] getNet]] \
            [list get_property [get_pins [$inst getName]/clk] arrival_max_rise] [expr {$aim - $sram_clock_lead}]
    }
}

# After a swap, repair stopped with EST-0104 (inconsistent parasitics state)
# until the parasitics were estimated from placement once and then from the
# global routes again.
estimate_parasitics -placement
estimate_parasitics -global_routing
