source flow/$::env(LEVEL)/settings.tcl
source flow/libraries.tcl
source flow/spare_plan.tcl
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# EXISTING SPARES

foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        error "[$inst getName]: the database holds spare cells already"
    }
}

# KEEP-OUTS
# Every block (the lanes and the SRAMs at the top) with the macro clearance
# around it, every placement blockage, and a circle round each clock root: the
# pin of a clock port and, where the port drives no more than four cells (the
# top's clock muxes), each of those cells. The lane's core_clk drives its
# registers directly until the tree is built, so there the pin alone counts.
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {round($spare_macro_clearance * $dbu)}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
}
set clock_roots {}
foreach port [spare_clock_root_ports] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "clock root port $port not found"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend clock_roots [list [$box xCenter] [$box yCenter]]
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] <= 4} {
        foreach iterm $loads {
            lappend clock_roots [[$iterm getInst] getLocation]
        }
    }
}

# The group's cells stand in rows about its grid point.
set group_rows [spare_group_rows]
set group_width 0
foreach row $group_rows {
    set width 0
    foreach {kind master} $row {
        set width [expr {$width + [[$db findMaster $master] getWidth]}]
    }
    set group_width [expr {max($group_width, $width)}]
}
set group_height [expr {[llength $group_rows] * $row_height}]

proc overlaps {x0 y0 x1 y1 keepout} {
    lassign $keepout kx0 ky0 kx1 ky1 margin
    return [expr {$x1 > $kx0 - $margin && $x0 < $kx1 + $margin && $y1 > $ky0 - $margin && $y0 < $ky1 + $margin}]
}

set kept 0
set spare_insts {}
set tie_nets {}
set dropped {}
set lines {}
foreach point [spare_grid_points $block] {
    lassign $point column row x y
    set x0 [expr {$x - $group_width / 2}]
    set y0 [expr {$y - $group_height / 2}]
    set x1 [expr {$x0 + $group_width}]
    set y1 [expr {$y0 + $group_height}]
    set reason ""
    set margin [expr {round($spare_core_margin * $dbu)}]
    if {$x0 < [$core xMin] + $margin || $x1 > [$core xMax] - $margin || $y0 < [$core yMin] + $margin || $y1 > [$core yMax] - $margin} {
        set reason "core edge"
    }
    foreach keepout $keepouts {
        if {$reason eq "" && [overlaps $x0 $y0 $x1 $y1 $keepout]} {
            set reason "block or blockage"
        }
    }
    foreach root $clock_roots {
        lassign $root rx ry
        if {$reason eq "" && hypot($rx - $x, $ry - $y) < $spare_clock_clearance * $dbu} {
            set reason "clock root"
        }
    }
    if {$reason ne ""} {
        lappend dropped [format "  %-12s (%8.3f, %8.3f) %s" [spare_group_name $column $row] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $reason]
        continue
    }

    # CELLS AND TIES
    set group [spare_group_name $column $row]
    set low [odb::dbNet_create $block ${group}_low]
    set high [odb::dbNet_create $block ${group}_high]
    set cy $y0
    foreach cells $group_rows {
        set cx $x0
        foreach {kind master_name} $cells {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spare master $master_name not found"
            }
            set inst [odb::dbInst_create $block $master ${group}_$kind]
            $inst setLocation [expr {round($cx)}] [expr {round($cy)}]
            $inst setPlacementStatus PLACED
            set cx [expr {$cx + [$master getWidth]}]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                set pin [$mterm getName]
                set iterm [$inst findITerm $pin]
                if {$kind eq "tie_low" && $pin eq "L"} {
                    $iterm connect $low
                } elseif {$kind eq "tie_high" && $pin eq "H"} {
                    $iterm connect $high
                } elseif {[$mterm getIoType] eq "INPUT"} {
                    $iterm connect [expr {[spare_tie_high $kind $pin] ? $high : $low}]
                }
            }
            lappend spare_insts $inst
        }
        set cy [expr {$cy + $row_height}]
    }
    lappend tie_nets $low $high
    incr kept
    lappend lines [format "  %-12s (%8.3f, %8.3f)" $group [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

if {$kept == 0} {
    error "no spare group fits the grid"
}
# Supplies first: global_connect skips a dont_touch cell.
global_connect

# Gates, ties and tie nets keep their masters, places and wires through every
# repair. A spare flop stays free, since a dont_touch flop stops the tree
# builder; with its clock tied it is on no timing path that repair could
# touch.
foreach inst $spare_insts {
    if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

set report [open $::env(REPORTS_DIR)/3_1_spares.rpt w]
puts $report "spare groups $kept, cells a group [expr {[llength [concat {*}$group_rows]] / 2}], grid points dropped [llength $dropped]"
puts $report "groups:"
puts $report [join $lines \n]
puts $report "dropped:"
puts $report [join $dropped \n]
close $report
puts "spare groups $kept, dropped grid points [llength $dropped]"

write_db $::env(OUTPUT_DB)
