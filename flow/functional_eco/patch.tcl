source flow/$::env(LEVEL)/settings.tcl
source flow/libraries.tcl
read_db $::env(INPUT_DB)
source flow/wires.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
source $::env(CONES)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# RECORD
# The pins of every net and the status of every cell before the patch, for
# the list of nets to route again and for placement.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[$inst getLocation]"
    }
    return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}
set start_cells [llength [$block getInsts]]

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the database"
    }
    return $inst
}

proc is_filler {inst} {
    return [string match FILLER* [[$inst getMaster] getName]]
}

# NEW REGISTERS
# The synthesis maps plain flops, the database holds their scan twins, both
# with QN only. The synthesis names the clock nets after the RTL, the
# constraints name the clocks after the ports.
set clock_of_net {core_clock core_clk cfg_clock cfg_clk}
set new_registers {}
set new_register_clocks [dict create]
foreach register $eco_registers {
    lassign $register name kind master pin local clock_net
    if {$kind ne "new"} {
        continue
    }
    if {![regsub {^DFFHQN} $master SDFH scan_master]} {
        error "no scan twin for $master of $name"
    }
    lappend new_registers [odb::dbInst_create $block [$db findMaster $scan_master] $name]
    dict set new_register_clocks $name [dict get $clock_of_net $clock_net]
}

# TARGET
# The new cells are placed at the changed registers.
set x 0
set y 0
set changed_registers {}
foreach register $eco_registers {
    lassign $register name kind
    if {$kind eq "changed"} {
        set inst [find_inst $name]
        lappend changed_registers $inst
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
}
set x [expr {$x / [llength $changed_registers]}]
set y [expr {$y / [llength $changed_registers]}]

# LEAVES
# A leaf is a register's or block's output pin, or an input port. Buffers
# may carry its signal on from there, so the copy whose driver is nearest the
# target is taken (scan_mode enters at the east edge and is buffered across
# the die, and its port net alone gave 688 ps of slew at the AXI slave).
proc leaf_net {local record} {
    lassign $record kind name pin
    if {$kind eq "port"} {
        set net [[$::block findBTerm $name] getNet]
        set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
        set from_x [$box xMin]
        set from_y [$box yMin]
    } else {
        set inst [find_inst $name]
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::block $local]
            $iterm connect $net
        }
        lassign [$inst getLocation] from_x from_y
    }

    set best $net
    set best_distance [expr {abs($from_x - $::x) + abs($from_y - $::y)}]
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set buffer [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} {
                continue
            }
            set copy [[$buffer findITerm Y] getNet]
            lassign [$buffer getLocation] from_x from_y
            set distance [expr {abs($from_x - $::x) + abs($from_y - $::y)}]
            if {$distance < $best_distance} {
                set best $copy
                set best_distance $distance
            }
            lappend nets $copy
        }
    }
    return $best
}

set cone_nets [dict create]
foreach {local record} $eco_leaves {
    dict set cone_nets $local [leaf_net $local $record]
}

proc cone_net {local} {
    if {![dict exists $::cone_nets $local]} {
        dict set ::cone_nets $local [odb::dbNet_create $::block $local]
    }
    return [dict get $::cone_nets $local]
}

# COPIED CONES
set new_cells $new_registers
foreach cell $eco_cells {
    lassign $cell name master connections
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin local} $connections {
        [$inst findITerm $pin] connect [cone_net $local]
    }
    lappend new_cells $inst
}

# REGISTER INPUTS
# A changed register leaves its old input net, whose gates are swept below.
set old_nets {}
foreach register $eco_registers {
    lassign $register name kind master pin local
    set iterm [[find_inst $name] findITerm $pin]
    if {$kind eq "changed"} {
        lappend old_nets [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect [cone_net $local]
}

# SWEEP
# Gates left driving nothing go, back towards the leaves, and so do nets left
# without pins.
proc has_loads {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return [expr {[llength [$net getBTerms]] > 0}]
}

set swept_gates {}
set nets [lmap net $old_nets {$net getName}]
while {[llength $nets]} {
    set net [$block findNet [lindex $nets 0]]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [has_loads $net]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend nets [[$input getNet] getName]
            }
        }
        lappend swept_gates "[$inst getName] [$master getName]"
        odb::dbInst_destroy $inst
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}

# PLACEMENT
# The fillers of a window around the target make room, the window growing
# until their area is four times that of the new cells.
set new_area 0
foreach inst $new_cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set master [$inst getMaster]
    incr new_area [expr {[$master getWidth] * [$master getHeight]}]
}

set nearby {}
foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {max(abs($inst_x - $x), abs($inst_y - $y))}]
        if {$distance < 50 * $dbu} {
            lappend nearby [list $distance $inst]
        }
    }
}
set fillers {}
set filler_area 0
foreach pair [lsort -integer -index 0 $nearby] {
    if {$filler_area >= 4 * $new_area} {
        break
    }
    set inst [lindex $pair 1]
    set master [$inst getMaster]
    lappend fillers [list [$inst getName] $master [$inst getLocation] [$inst getOrient]]
    incr filler_area [expr {[$master getWidth] * [$master getHeight]}]
    odb::dbInst_destroy $inst
}

# Every start cell is locked, so that legalisation moves only the new ones.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach inst $new_cells {
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Fillers that no new cell overlaps go back in their places under their own
# names, so that only those in the way are removed.
proc overlaps {box master location} {
    lassign $location x y
    return [expr {$x < [$box xMax] && $x + [$master getWidth] > [$box xMin]
        && $y < [$box yMax] && $y + [$master getHeight] > [$box yMin]}]
}
set removed_fillers 0
foreach filler $fillers {
    lassign $filler name master location orient
    set in_way 0
    foreach inst $new_cells {
        if {[overlaps [$inst getBBox] $master $location]} {
            set in_way 1
            break
        }
    }
    if {$in_way} {
        incr removed_fillers
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
}

# CLOCK AND SCAN
# A new flop takes the clock leaf of the nearest register of its clock, and
# goes into the scan chain just ahead of the nearest register of that clock
# whose chain link comes straight from another of the same clock, so that no
# lockup latch is needed.
set register_clocks [dict create]
foreach cell [get_cells -filter "ref_name =~ SDF*" *] {
    set clocks [get_property [$cell find_pin CLK] clocks]
    if {[llength $clocks] == 1} {
        dict set register_clocks [sta::sta_to_db_inst $cell] [get_name [lindex $clocks 0]]
    }
}

proc nearest_registers {inst clock} {
    lassign [$inst getLocation] x y
    set candidates {}
    dict for {other other_clock} $::register_clocks {
        if {$other_clock eq $clock} {
            lassign [$other getLocation] other_x other_y
            lappend candidates [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other]
        }
    }
    return [lmap pair [lsort -integer -index 0 $candidates] {lindex $pair 1}]
}

proc direct_link {register clock} {
    set driver [[[$register findITerm SI] getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"} {
        return 0
    }
    set launch [$driver getInst]
    return [expr {[dict exists $::register_clocks $launch] && [dict get $::register_clocks $launch] eq $clock}]
}

set report_lines {}
foreach inst $new_registers {
    set name [$inst getName]
    set clock [dict get $new_register_clocks $name]
    set registers [nearest_registers $inst $clock]
    if {![llength $registers]} {
        error "no $clock register for $name"
    }

    set leaf [[[lindex $registers 0] findITerm CLK] getNet]
    [$inst findITerm CLK] connect $leaf
    lappend report_lines "$name clock $clock leaf [$leaf getName], as [[lindex $registers 0] getName]"

    set next ""
    foreach register $registers {
        if {[direct_link $register $clock]} {
            set next $register
            break
        }
    }
    if {$next eq ""} {
        error "no chain link between two $clock registers for $name"
    }
    set link [[$next findITerm SI] getNet]
    set previous [[$link getFirstOutput] getInst]
    [$next findITerm SI] disconnect
    [$inst findITerm SI] connect $link
    [$next findITerm SI] connect [[$inst findITerm QN] getNet]
    [$inst findITerm SE] connect [[$next findITerm SE] getNet]
    lappend report_lines "$name scan link between [$previous getName] and [$next getName]"
}

# SUPPLIES OF NEW CELLS
global_connect
check_placement -verbose

# CHAIN POSITIONS
# Each chain is walked from its scan_in port to the next scan input or lockup
# latch, through any buffers on the way.
proc next_element {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" || ($pin eq "D" && [regexp {^D[HL]Lx} $master])} {
                return $inst
            }
            if {$pin eq "A" && [string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

proc chain_elements {chain} {
    set elements {}
    set element [next_element [[$::block findBTerm "scan_in\[$chain\]"] getNet]]
    while {$element ne "" && [llength $elements] < 10000} {
        lappend elements $element
        set output [expr {[$element findITerm QN] ne "NULL" ? [$element findITerm QN] : [$element findITerm Q]}]
        set element [next_element [$output getNet]]
    }
    return $elements
}

for {set chain 0} {$chain < 2} {incr chain} {
    set elements [chain_elements $chain]
    foreach inst $new_registers {
        set position [lsearch -exact $elements $inst]
        if {$position >= 0} {
            lappend report_lines "[$inst getName] scan chain $chain position [expr {$position + 1}] of [llength $elements]"
        }
    }
}

# TOUCHED NETS
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
        lappend touched $name
    }
}
set output [open $::env(NETS_FILE) w]
puts $output [join $touched \n]
close $output

# REPORT
lappend report_lines \
    "cells added [llength $new_cells] (registers [llength $new_registers], gates [expr {[llength $new_cells] - [llength $new_registers]}])" \
    "gates removed [llength $swept_gates]" \
    "fillers removed $removed_fillers of [llength $fillers] lifted" \
    "cells before $start_cells, after [llength [$block getInsts]]" \
    "nets touched [llength $touched]"
foreach gate $swept_gates {
    lappend report_lines "  removed $gate"
}
set output [open $::env(REPORTS_DIR)/5_1_patch.rpt w]
puts $output [join $report_lines \n]
close $output
puts [join $report_lines \n]

write_db $::env(OUTPUT_DB)
