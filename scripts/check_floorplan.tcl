source flow/$::env(LEVEL)/settings.tcl
source flow/scan.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc check {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        lappend ::failures $message
    }
}

proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# INSTANCES
# The routed top holds over a million fill cells, so the block's instances
# are read once, here. Fill, taps and endcaps are known by their master's type
# and take no part in the checks below, but taps and endcaps count in the
# utilization.
set physical_masters [dict create]
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set type [$master getType]
        if {[$master isFiller] || $type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
            dict set physical_masters $master {}
        }
    }
}

set master_counts [dict create]
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict incr master_counts $master
    if {![dict exists $physical_masters $master]} {
        lappend cells $inst
    }
}
set macros [lmap inst $cells {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]

# TARGETS
# From the specification: the lane starts at 58% and routes to M6, the top
# routes to M7 with its supply up to M9, the die is about 3:1, lanes stand
# 10 um apart and at most 12, and every SRAM keeps 8 um on its pin side.
set targets [dict create \
    dpd_lane    {utilization 0.58 routing M6 supply M6} \
    redwing_dpd {utilization {} routing M7 supply M9}]
set target [dict get $targets $::env(LEVEL)]
set most_utilization 0.75
set launch_distance 5.0

# ROUTING LAYERS
set tech [ord::get_db_tech]
set top_routing [[$tech findLayer [dict get $target routing]] getRoutingLevel]
check {$max_routing_layer eq [dict get $target routing]} "signals route to $max_routing_layer, not [dict get $target routing]"
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] in {POWER GROUND}} {
                check {[[$box getTechLayer] getName] eq [dict get $target supply]} "supply pin [$bterm getName] is on [[$box getTechLayer] getName]"
            } else {
                check {$level <= $top_routing} "pin [$bterm getName] is above [dict get $target routing]"
            }
        }
    }
}

# UTILIZATION
# Cells over the core less the macros. Fill is left out, while taps and
# endcaps count as placed cells. The lane also holds its setting to the
# starting utilization.
set cell_area 0
set macro_area 0
dict for {master count} $master_counts {
    set area [expr {$count * [$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
        incr macro_area $area
    } elseif {[$master isFiller]} {
        continue
    } else {
        incr cell_area $area
    }
}
set free_area [expr {double([$core dx]) * [$core dy] - $macro_area}]
set utilization [expr {$cell_area / $free_area}]
puts [format "utilization %.1f%% of %.0f um2" [expr {100 * $utilization}] [expr {$free_area / $dbu / $dbu}]]
check {$utilization <= $most_utilization} [format "utilization %.1f%% is above %.0f%%" [expr {100 * $utilization}] [expr {100 * $most_utilization}]]
if {[dict get $target utilization] ne ""} {
    check {$start_utilization == [dict get $target utilization]} "the floorplan starts at $start_utilization"
    check {$utilization >= [dict get $target utilization] - 0.01} [format "utilization %.1f%% is below the starting target" [expr {100 * $utilization}]]
}

# FLOPS
# Every flop is a scan flop, except the synchronizer stages and the spare
# flops, which are not. A spare flop has its clock and data tied until a
# metal-only change wires it in, and the spare check holds its ties.
# Lockup latches of stitched chains are not flops.
set scan_count 0
set synchronizer_count 0
set spare_count 0
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {![[$inst getMaster] isSequential] || [regexp {^(ICG|DHL|DLL)} $name] || [[$inst getMaster] isBlock]} {
        continue
    }
    set synchronizer [expr {[regexp {\.(\w+)(\\?\[\d+\\?\])?\$[^.]*$} [$inst getName] -> register] && $register in $synchronizer_registers}]
    if {$synchronizer} {
        check {![string match SDF* $name]} "synchronizer [$inst getName] is a scan flop"
        incr synchronizer_count
    } elseif {[regexp {^spare_c\d+_r\d+_flop$} [$inst getName]]} {
        check {![string match SDF* $name]} "spare flop [$inst getName] is a scan flop"
        incr spare_count
    } else {
        check {[string match SDF* $name]} "flop [$inst getName] is a $name, not a scan flop"
        incr scan_count
    }
}
puts "scan flops $scan_count, synchronizer flops $synchronizer_count, spare flops $spare_count"

# EDGES
proc edge_of {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die [$::block getDieArea]
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

proc pin_x {bterm} {
    return [[[lindex [$bterm getBPins] 0] getBBox] xCenter]
}

proc sorted_by_x {names} {
    set pairs {}
    foreach name $names {
        lappend pairs [list $name [pin_x [$::block findBTerm $name]]]
    }
    return [lmap pair [lsort -integer -index 1 $pairs] {lindex $pair 0}]
}

set sides [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        dict lappend sides [edge_of $bterm] [$bterm getName]
    }
}
check {![dict exists $sides inside]} "pins off the die edge: [expr {[dict exists $sides inside] ? [dict get $sides inside] : {}}]"

if {$::env(LEVEL) eq "dpd_lane"} {
    # LANE PINS
    # The south edge carries the converter tile's order, the north edge every
    # other port, and core_clk sits at the middle of the north edge.
    set expected {}
    foreach group {rx tx} {
        foreach index [lsort -integer [lmap name [lsearch -all -inline [dict get $sides south] ${group}_i*] {regsub {.*\[(\d+)\]} $name {\1}}]] {
            lappend expected "${group}_i\[$index\]"
        }
        lappend expected ${group}_clk
        foreach index [lsort -integer [lmap name [lsearch -all -inline [dict get $sides south] ${group}_q*] {regsub {.*\[(\d+)\]} $name {\1}}]] {
            lappend expected "${group}_q\[$index\]"
        }
        lappend expected ${group}_valid
    }
    check {[llength $expected] == 68} "the south edge has [llength $expected] of 68 receive and transmit pins"
    check {[sorted_by_x [dict get $sides south]] eq $expected} "the south pins are not in the converter tile's order"
    foreach name [dict get $sides north] {
        check {![regexp {^(rx|tx)_} $name]} "$name is on the north edge"
    }
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set clock [$block findBTerm core_clk]
    check {[edge_of $clock] eq "north" && abs([pin_x $clock] - $middle) <= $dbu} "core_clk is not at the middle of the north edge"

    # TRANSMIT LAUNCH FLOPS
    # Each transmit pin is driven by an SLVT flop, through buffers at most, and
    # the flop sits within launch_distance of its pin.
    foreach name [lsearch -all -inline -regexp [dict get $sides south] {^tx_(i|q|valid)}] {
        set bterm [$block findBTerm $name]
        set net [$bterm getNet]
        set flop ""
        while {$flop eq ""} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            if {[[$inst getMaster] isSequential]} {
                set flop $inst
            } else {
                set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
            }
        }
        check {$flop ne ""} "$name is not driven by a flop"
        if {$flop ne ""} {
            check {[string match *_SL [[$flop getMaster] getName]]} "launch flop of $name is a [[$flop getMaster] getName]"
            set box [$flop getBBox]
            set pin [[lindex [$bterm getBPins] 0] getBBox]
            set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2 - [$pin xCenter], ([$box yMin] + [$box yMax]) / 2 - [$pin yCenter]) / $dbu}]
            check {$distance <= $launch_distance} [format "launch flop of %s is %.1f um from its pin" $name $distance]
        }
    }
} else {
    # OUTLINE
    set aspect [expr {double([$die dx]) / [$die dy]}]
    puts [format "die %s x %s um, %.2f:1" [microns [$die dx]] [microns [$die dy]] $aspect]
    check {$aspect >= 2.7 && $aspect <= 3.3} [format "the die is %.2f:1, not about 3:1" $aspect]

    # LANES
    # One row on the south edge of the core, u_lane0 at the west end, with
    # channels of 10 to 12 um.
    set lanes {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "dpd_lane" && [regexp {^u_lane(\d+)$} [$inst getName] -> index]} {
            lappend lanes [list $index $inst]
        }
    }
    check {[llength $lanes] == $lane_count} "[llength $lanes] lanes"
    set previous ""
    foreach pair [lsort -integer -index 0 $lanes] {
        set inst [lindex $pair 1]
        set box [$inst getBBox]
        check {[$box yMin] == [$core yMin]} "[$inst getName] is not flush with the south edge of the core"
        check {[$inst getOrient] eq "R0"} "[$inst getName] is [$inst getOrient]"
        if {$previous eq ""} {
            check {[$box xMin] == [$core xMin]} "[$inst getName] is not at the west edge of the core"
        } else {
            set gap [expr {([$box xMin] - [[$previous getBBox] xMax]) / double($dbu)}]
            check {$gap >= 10.0 && $gap <= 12.0} [format "%s stands %.3f um from the lane before it" [$inst getName] $gap]
        }
        set previous $inst
    }

    # SOUTH PINS
    # Every receive and transmit port stands straight below its lane pin, so
    # the edge reads rx0, tx0, rx1, tx1 and so on.
    set south [sorted_by_x [dict get $sides south]]
    set groups [lmap name $south {regsub {_(i|q|clk|valid).*} $name {}}]
    set order {}
    foreach group $groups {
        if {[lindex $order end] ne $group} {
            lappend order $group
        }
    }
    set expected {}
    for {set lane 0} {$lane < $lane_count} {incr lane} {
        lappend expected rx$lane tx$lane
    }
    check {$order eq $expected} "south edge order is $order"
    foreach name $south {
        set bterm [$block findBTerm $name]
        set aligned 0
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] getName] eq "dpd_lane"} {
                set aligned [expr {[[$iterm getBBox] xCenter] == [pin_x $bterm]}]
            }
        }
        check {$aligned} "$name is not straight below its lane pin"
    }

    # OTHER PINS
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    foreach name [dict get $sides north] {
        check {abs([pin_x [$block findBTerm $name]] - $middle) <= [expr {[$die dx] / 6}]} "$name is not in the middle third of the north edge"
        check {[regexp {^(s_axi_|irq|core_|cfg_|scan_clk)} $name]} "$name is on the north edge"
    }
    check {[dict exists $sides west] && [dict get $sides west] eq "frame_strobe"} "frame_strobe alone is not on the west edge"
    foreach name [dict get $sides east] {
        check {[regexp {^scan_(mode|en|in|out)} $name]} "$name is on the east edge"
    }

    # SRAMS
    # Each SRAM has a halo, faces the middle of the die with its pin edge, and
    # keeps pin_channel clear of other macros on that side.
    foreach inst $macros {
        if {![string match fakeram* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        check {[$inst getHalo] ne "NULL"} "[$inst getName] has no halo"
        set pins_x 0
        set count 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                set pins_x [expr {$pins_x + [[$iterm getBBox] xCenter]}]
                incr count
            }
        }
        set center [expr {([$box xMin] + [$box xMax]) / 2}]
        set west_pins [expr {$pins_x / $count < $center}]
        set west_half [expr {$center < $middle}]
        check {$west_pins != $west_half} "[$inst getName] does not face the middle with its pins"
        set channel [expr {round($pin_channel * $dbu)}]
        if {$west_pins} {
            set keep [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
        } else {
            set keep [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
        }
        foreach other $macros {
            set other_box [$other getBBox]
            set overlaps [expr {[$other_box xMin] < [lindex $keep 2] && [lindex $keep 0] < [$other_box xMax] && [$other_box yMin] < [lindex $keep 3] && [lindex $keep 1] < [$other_box yMax]}]
            check {$other eq $inst || !$overlaps} "[$other getName] lies in the pin channel of [$inst getName]"
        }
    }
}

# SCAN CHAINS
# Until the chains are stitched both scan outputs are tied low, and the chains
# are not checked. Once stitched, each of the level's two chains must run from
# its scan_out port back to its scan_in port through SI and QN, past buffers,
# inverters and lockup latches only. Every scan flop sits on exactly one chain,
# and the two lengths agree within 1%.
proc chain_driver {net} {
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return NULL
        }
        set driver [$net getFirstOutput]
    }
    return $driver
}

set tied 0
foreach chain {0 1} {
    set driver [chain_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        incr tied
    }
}
if {$tied == 2} {
    puts "scan chains not stitched"
} else {
    set on_chain [dict create]
    set lengths {}
    foreach chain {0 1} {
        set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set length 0
        set problem ""
        set steps 0
        while {$problem eq ""} {
            set ports [lmap bterm [$net getBTerms] {$bterm getName}]
            if {"scan_in\[$chain\]" in $ports} {
                break
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [incr steps] > [llength $cells]} {
                set problem "[$net getName] has no driver on the way to scan_in\[$chain\] (ports: $ports)"
                break
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $master]} {
                set pin A
            } elseif {[regexp {^D[HL]L} $master]} {
                set pin D
            } elseif {[string match SDF* $master]} {
                if {[dict exists $on_chain $inst]} {
                    set problem "[$inst getName] is met twice"
                    break
                }
                dict set on_chain $inst $chain
                incr length
                set pin SI
            } else {
                set register ""
                regexp {\.(\w+)(\\?\[\d+\\?\])?\$[^.]*$} [$inst getName] -> register
                set kind [expr {$register in $synchronizer_registers ? "synchronizer" : "cell"}]
                set problem "$kind [$inst getName] ($master) drives the chain"
                break
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                set problem "[$inst getName] has $pin open"
            }
        }
        check {$problem eq ""} "chain $chain: $problem"
        lappend lengths $length
    }
    set missing {}
    foreach inst $cells {
        if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $on_chain $inst]} {
            lappend missing [$inst getName]
        }
    }
    check {![llength $missing]} "[llength $missing] scan flops are on no chain, such as [lindex $missing 0]"
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    check {$longest - $shortest <= 0.01 * $longest} "chain lengths $lengths differ by more than 1%"
    puts "scan chains of [join $lengths { and }] flops"
}

# RESULT
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    error "[llength $failures] floorplan checks failed"
}
puts "floorplan and scan targets met"
