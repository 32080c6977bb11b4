proc fail {message} {
    puts "spare_check: $message"
    puts "RESULT spare_check [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : {}}] FAIL"
    exit 1
}

foreach name {LEVEL CHECK_DB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set level $::env(LEVEL)
if {![file readable flow/$level/settings.tcl]} {
    fail "no settings for level $level"
}
if {![file readable $::env(CHECK_DB)]} {
    fail "cannot read $::env(CHECK_DB)"
}
set held 0
if {[info exists ::env(SPARES_HELD)]} {
    if {$::env(SPARES_HELD) ni {0 1}} {
        fail "SPARES_HELD is $::env(SPARES_HELD), not 0 or 1"
    }
    set held $::env(SPARES_HELD)
}

source flow/$level/settings.tcl
source flow/spare_plan.tcl
foreach name {spare_origin spare_pitch spare_distance_aim spare_grid_tolerance} {
    if {![info exists $name]} {
        fail "flow/$level/settings.tcl sets no $name"
    }
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(CHECK_DB) holds no design"
}
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# Each finding is one line, counted under its check.
set findings [dict create spare_share 0 spare_distance 0 spare_ties 0 spare_outputs 0 spare_flops 0 spare_grid 0]
proc finding {check message} {
    puts "FAIL $check $message"
    dict incr ::findings $check
}

proc verdict {check} {
    return [expr {[dict get $::findings $check] ? "FAIL" : "PASS"}]
}

proc net_name {iterm} {
    set net [$iterm getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc is_supply {mterm} {
    return [expr {[$mterm getSigType] in {POWER GROUND}}]
}

# The pins and ports on an output's net other than the output itself.
proc other_connections {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set others {}
    foreach other [$net getITerms] {
        if {$other ne $iterm} {
            lappend others "[[$other getInst] getName]/[[$other getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        lappend others "port [$bterm getName]"
    }
    return $others
}

# PLAN
set plan_masters [dict create]
foreach row [spare_group_rows] {
    foreach {kind master} $row {
        dict set plan_masters $kind $master
    }
}
set grid_points [dict create]
foreach point [spare_grid_points $block] {
    lassign $point column row x y
    dict set grid_points [spare_group_name $column $row] [list $x $y]
}

# CELLS
# Spares are known by name, and every spare_ name must parse to a group of
# the grid and a kind of the plan. Blocks, taps, endcaps, fill and decaps are
# not logic. Each master is judged once, as the top holds over a million
# fill cells.
set logic_masters [dict create]
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set type [$master getType]
        dict set logic_masters $master [expr {![$master isBlock] && ![$master isFiller] && [string match CORE* $type]
            && $type ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} && ![string match DECAP* [$master getName]]}]
    }
}
set groups [dict create]
set spare_masters [dict create]
set logic {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[string match spare_* $name]} {
        if {![regexp {^spare_c(\d+)_r(\d+)_(\w+)$} $name -> column row kind]} {
            fail "cannot parse the spare name $name"
        }
        set group [spare_group_name $column $row]
        if {![dict exists $grid_points $group]} {
            fail "$name names no group of the grid"
        }
        if {![dict exists $plan_masters $kind]} {
            fail "$name is of no kind of the plan"
        }
        dict set groups $group $kind $inst
        dict incr spare_masters [$master getName]
    } elseif {[dict get $logic_masters $master]} {
        lappend logic $inst
    }
}
set spare_count [tcl::mathop::+ 0 {*}[dict values $spare_masters]]
if {$spare_count == 0} {
    fail "[$block getName] holds no spare cells"
}
if {![llength $logic]} {
    fail "[$block getName] holds no logic cells"
}
set group_names [lsort -dictionary [dict keys $groups]]

# COMPLETE GROUPS
# A group is complete when it holds every kind on its planned master.
set complete {}
foreach group $group_names {
    set whole 1
    foreach kind [spare_kinds] {
        if {![dict exists $groups $group $kind]
                || [[[dict get $groups $group $kind] getMaster] getName] ne [dict get $plan_masters $kind]} {
            set whole 0
        }
    }
    if {$whole} {
        lappend complete $group
    }
}

# SHARE
# Spares make up 1% to 2% of the level's logic cells.
set share_low 1.0
set share_high 2.0
puts "spares of $level: [dict size $groups] groups, [llength $complete] complete"
foreach master [lsort [dict keys $spare_masters]] {
    puts [format "  %-28s %6d" $master [dict get $spare_masters $master]]
}
set share [expr {100.0 * $spare_count / [llength $logic]}]
puts [format "logic cells %d, spares %d, total %d, spare share %.2f%% (%.0f%% to %.0f%%)" \
    [llength $logic] $spare_count [expr {[llength $logic] + $spare_count}] $share $share_low $share_high]
if {$share < $share_low || $share > $share_high} {
    finding spare_share [format "%s share %.2f%% is outside %.0f%% to %.0f%%" $level $share $share_low $share_high]
}
puts [format "RESULT spare_share %s %.2f%% %s" $level $share [verdict spare_share]]

# DISTANCE
# From the centre of every placed logic cell to the centre of the nearest
# complete group, both as boxes of their cells.
proc group_box {group} {
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    dict for {kind inst} [dict get $::groups $group] {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    return [list $x0 $y0 $x1 $y1]
}

set centres {}
foreach group $complete {
    lassign [group_box $group] x0 y0 x1 y1
    lappend centres [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}
set farthest 0.0
set farthest_cell ""
if {![llength $centres]} {
    finding spare_distance "$level has no complete group"
} else {
    foreach inst $logic {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set nearest Inf
        foreach {gx gy} $centres {
            set nearest [expr {min($nearest, ($gx - $x) ** 2 + ($gy - $y) ** 2)}]
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_cell [$inst getName]
        }
    }
    set farthest [expr {sqrt($farthest) / $dbu}]
    puts [format "largest distance to a complete group %.3f um, at %s (aim %.1f um)" $farthest $farthest_cell $spare_distance_aim]
    if {$farthest > $spare_distance_aim} {
        finding spare_distance [format "%s is %.3f um from the nearest complete group" $farthest_cell $farthest]
    }
}
puts [format "RESULT spare_distance %s %.3f %s" $level $farthest [verdict spare_distance]]

# TIES
# Every input of a spare, clock pins included, is on its own group's tie net
# as the plan says, each tie net is driven by its group's tie cell, and it
# reaches no cell of another group and no port.
set tie_pins 0
foreach group $group_names {
    foreach {side driver_kind} {low tie_low high tie_high} {
        set net [$block findNet ${group}_$side]
        if {$net eq "NULL"} {
            finding spare_ties "$group has no net ${group}_$side"
            continue
        }
        set drivers {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                lappend drivers [$inst getName]
            }
            if {![string match ${group}_* [$inst getName]]} {
                finding spare_ties "${group}_$side reaches [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
        foreach bterm [$net getBTerms] {
            finding spare_ties "${group}_$side reaches port [$bterm getName]"
        }
        if {$drivers ne [list ${group}_$driver_kind]} {
            finding spare_ties "${group}_$side is driven by [expr {[llength $drivers] ? [join $drivers] : {nothing}}], not ${group}_$driver_kind"
        }
    }
    dict for {kind inst} [dict get $groups $group] {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[is_supply $mterm] || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            incr tie_pins
            set pin [$mterm getName]
            set expected ${group}_[expr {[spare_tie_high $kind $pin] ? "high" : "low"}]
            set net [net_name $iterm]
            if {$net eq ""} {
                finding spare_ties "[$inst getName]/$pin is open, not on $expected"
            } elseif {$net ne $expected} {
                finding spare_ties "[$inst getName]/$pin is on $net, not $expected"
            }
        }
    }
}
puts "RESULT spare_ties $level $tie_pins [dict get $findings spare_ties] [verdict spare_ties]"

# OUTPUTS
# No output of a gate or flop meets any other pin or port. The tie cells'
# outputs are the tie nets, judged above.
set outputs 0
foreach group $group_names {
    dict for {kind inst} [dict get $groups $group] {
        if {$kind in {tie_low tie_high}} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[is_supply $mterm] || [$mterm getIoType] eq "INPUT"} {
                continue
            }
            incr outputs
            set others [other_connections $iterm]
            if {[llength $others]} {
                finding spare_outputs "[$inst getName] drives [join $others]"
            }
        }
    }
}
puts "RESULT spare_outputs $level $outputs [dict get $findings spare_outputs] [verdict spare_outputs]"

# FLOPS
# A spare flop's clock and data pins stand on its group's tie net, so it is on
# no clock tree, and it is in no scan chain: no scan pin is on any other net,
# and its outputs load nothing.
set flops 0
foreach group $group_names {
    dict for {kind inst} [dict get $groups $group] {
        if {![[$inst getMaster] isSequential]} {
            continue
        }
        incr flops
        set clock_pins 0
        set data_pins 0
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set pin [$mterm getName]
            set net [net_name $iterm]
            set expected ${group}_[expr {[spare_tie_high $kind $pin] ? "high" : "low"}]
            if {[$mterm getSigType] eq "CLOCK" || $pin eq "D"} {
                if {[$mterm getSigType] eq "CLOCK"} {
                    incr clock_pins
                } else {
                    incr data_pins
                }
                if {$net eq ""} {
                    finding spare_flops "[$inst getName]/$pin is open, not on $expected"
                } elseif {$net ne $expected} {
                    finding spare_flops "[$inst getName]/$pin is on $net, not $expected"
                }
            } elseif {[$mterm getSigType] eq "SCAN" || $pin in {SE SI}} {
                if {$net ne "" && $net ni [list ${group}_low ${group}_high]} {
                    finding spare_flops "[$inst getName]/$pin is on $net"
                }
            } elseif {[$mterm getIoType] eq "OUTPUT"} {
                set others [other_connections $iterm]
                if {[llength $others]} {
                    finding spare_flops "[$inst getName]/$pin loads [join $others]"
                }
            }
        }
        if {!$clock_pins || !$data_pins} {
            finding spare_flops "[$inst getName] is a [[$inst getMaster] getName] with no clock or no data pin"
        }
    }
}
puts "RESULT spare_flops $level $flops [dict get $findings spare_flops] [verdict spare_flops]"

# GRID
# Every group is complete and centred on the grid point that its name gives.
# Once placement holds the spares, every spare is FIRM, and its gates, ties
# and tie nets are dont_touch.
set worst_offset 0.0
set worst_group ""
foreach group $group_names {
    foreach kind [spare_kinds] {
        if {![dict exists $groups $group $kind]} {
            finding spare_grid "$group has no $kind"
            continue
        }
        set inst [dict get $groups $group $kind]
        set master [[$inst getMaster] getName]
        if {$master ne [dict get $plan_masters $kind]} {
            finding spare_grid "[$inst getName] is a $master, not [dict get $plan_masters $kind]"
        }
    }
    set placed 1
    dict for {kind inst} [dict get $groups $group] {
        if {![$inst isPlaced]} {
            finding spare_grid "[$inst getName] is not placed"
            set placed 0
        }
        if {$held && [$inst getPlacementStatus] ne "FIRM"} {
            finding spare_grid "[$inst getName] is [$inst getPlacementStatus], not FIRM"
        }
        if {$held && ![[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
            finding spare_grid "[$inst getName] is not dont_touch"
        }
    }
    foreach side {low high} {
        set net [$block findNet ${group}_$side]
        if {$held && $net ne "NULL" && ![$net isDoNotTouch]} {
            finding spare_grid "${group}_$side is not dont_touch"
        }
    }
    if {!$placed} {
        continue
    }
    lassign [group_box $group] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    lassign [dict get $grid_points $group] grid_x grid_y
    set offset [expr {hypot($x - $grid_x, $y - $grid_y) / $dbu}]
    if {$offset > $worst_offset || $worst_group eq ""} {
        set worst_offset $offset
        set worst_group $group
    }
    if {$offset > $spare_grid_tolerance} {
        finding spare_grid [format "%s centre (%s, %s) is %.3f um from its grid point (%s, %s)" \
            $group [microns $x] [microns $y] $offset [microns $grid_x] [microns $grid_y]]
    }
}
puts [format "worst grid offset %.3f um, at %s (tolerance %.1f um)%s" $worst_offset $worst_group $spare_grid_tolerance \
    [expr {$held ? ", spares held" : ""}]]
puts "RESULT spare_grid $level [llength $group_names] [dict get $findings spare_grid] [verdict spare_grid]"

# RESULT
set failed [tcl::mathop::+ {*}[dict values $findings]]
puts "RESULT spare_check $level [expr {$failed ? "FAIL" : "PASS"}]"
if {$failed} {
    exit 1
}
