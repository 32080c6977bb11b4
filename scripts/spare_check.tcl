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

# WIRING
# A metal-only ECO's wiring file, in the format of spare_wire.tcl. Every spare
# on a connect line is used, and the line gives the net that its pin must
# stand on. Without a file the database is a base-layer spin with no spare
# used.
set wiring ""
set wired [dict create]
if {[info exists ::env(SPARES_WIRING)] && $::env(SPARES_WIRING) ne ""} {
    set wiring $::env(SPARES_WIRING)
    if {![file readable $wiring]} {
        fail "cannot read $wiring"
    }
    set arity [dict create new_net 2 disconnect 3 connect 4]
    set edits 0
    set number 0
    set channel [open $wiring]
    foreach line [split [read $channel] \n] {
        incr number
        set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
        if {![llength $words]} {
            continue
        }
        set verb [lindex $words 0]
        if {![dict exists $arity $verb] || [llength $words] != [dict get $arity $verb]} {
            fail "$wiring:$number: not an edit: [string trim $line]"
        }
        incr edits
        lassign $words verb inst_name pin net
        if {$verb eq "connect" && [string match spare_* $inst_name]} {
            dict set wired $inst_name $pin $net
        }
    }
    close $channel
    if {!$edits} {
        fail "$wiring holds no edit"
    }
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
set findings [dict create spare_share 0 spare_wiring 0 spare_distance 0 spare_ties 0 spare_outputs 0 spare_flops 0 spare_grid 0]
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

proc is_used {inst} {
    return [dict exists $::wired [$inst getName]]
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
# A group is complete when it holds every kind on its planned master and
# none of its cells is used.
set complete {}
foreach group $group_names {
    set whole 1
    foreach kind [spare_kinds] {
        if {![dict exists $groups $group $kind]
                || [[[dict get $groups $group $kind] getMaster] getName] ne [dict get $plan_masters $kind]
                || [is_used [dict get $groups $group $kind]]} {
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

# USED SPARES
# A used spare stands on the nets that the wiring file gives its pins, keeps
# its other inputs on their ties and drives a load from its output. The two
# inverters of a group count as one kind, and the tie cells as none.
proc use_kind {kind} {
    return [regsub {[0-9]+$} $kind ""]
}

proc misplaced {pin net expected} {
    return [expr {$net eq "" ? "$pin open, not on $expected" : "$pin on $net, not $expected"}]
}

set use_kinds {}
foreach kind [spare_kinds] {
    if {$kind ni {tie_low tie_high} && [use_kind $kind] ni $use_kinds} {
        lappend use_kinds [use_kind $kind]
    }
}

foreach name [lsort -dictionary [dict keys $wired]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^spare_c(\d+)_r(\d+)_(\w+)$} $name -> column row kind]} {
        finding spare_wiring "$name is named in $wiring but is no spare cell of $level"
        puts "RESULT spare_used $level $name none FAIL"
        continue
    }
    set group [spare_group_name $column $row]
    set problems {}
    set tied 1
    dict for {pin net} [dict get $wired $name] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [is_supply [$iterm getMTerm]]} {
            lappend problems "no signal pin $pin"
        }
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[is_supply $mterm]} {
            continue
        }
        set pin [$mterm getName]
        set net [net_name $iterm]
        if {[$mterm getIoType] eq "INPUT"} {
            set expected ${group}_[expr {[spare_tie_high $kind $pin] ? "high" : "low"}]
            if {[dict exists $wired $name $pin]} {
                if {$net ne $expected} {
                    set tied 0
                }
                set expected [dict get $wired $name $pin]
            }
            if {$net ne $expected} {
                lappend problems [misplaced $pin $net $expected]
            }
        } else {
            if {[dict exists $wired $name $pin] && $net ne [dict get $wired $name $pin]} {
                lappend problems [misplaced $pin $net [dict get $wired $name $pin]]
            }
            if {[llength [other_connections $iterm]]} {
                set tied 0
            } else {
                lappend problems "$pin drives nothing"
            }
        }
    }
    if {[llength $problems]} {
        finding spare_wiring "$name [expr {$tied ? "is still tied" : "is not wired as $wiring says"}]: [join $problems {; }]"
    }
    puts "RESULT spare_used $level $name [use_kind $kind] [expr {[llength $problems] ? "FAIL" : "PASS"}]"
}

set free [dict create]
foreach kind $use_kinds {
    dict set free $kind 0
}
foreach group $group_names {
    dict for {kind inst} [dict get $groups $group] {
        if {[dict exists $free [use_kind $kind]] && ![is_used $inst]} {
            dict incr free [use_kind $kind]
        }
    }
}
dict for {kind count} $free {
    puts "RESULT spare_free $level $kind $count"
}
puts "RESULT spare_wiring $level [dict size $wired] [dict get $findings spare_wiring] [verdict spare_wiring]"

# DISTANCE
# From the centre of every placed logic cell to the centre of the nearest
# complete group, and of the nearest group with a free cell of each kind,
# both as boxes of their cells.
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

set logic_centres {}
foreach inst $logic {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        lappend logic_centres [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
}

# The largest distance in microns from a logic cell to the nearest of the
# groups, and that cell.
proc farthest_from {group_list} {
    set centres {}
    foreach group $group_list {
        lassign [group_box $group] x0 y0 x1 y1
        lappend centres [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
    }
    set farthest 0.0
    set farthest_cell ""
    foreach {name x y} $::logic_centres {
        set nearest Inf
        foreach {gx gy} $centres {
            set nearest [expr {min($nearest, ($gx - $x) ** 2 + ($gy - $y) ** 2)}]
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_cell $name
        }
    }
    return [list [expr {sqrt($farthest) / $::dbu}] $farthest_cell]
}

# The aim holds for a base-layer spin, whose groups are all complete. A
# metal-only ECO uses spares up and can place no new ones, so the distances
# grow with every ECO. Once a spare is used they are reported and not judged.
set judged [expr {![dict size $wired]}]
set farthest 0.0
if {![llength $complete]} {
    if {$judged} {
        finding spare_distance "$level has no complete group"
    }
    puts "$level has no complete group"
} else {
    lassign [farthest_from $complete] farthest farthest_cell
    puts [format "largest distance to a complete group %.3f um, at %s (aim %.1f um%s)" $farthest $farthest_cell $spare_distance_aim \
        [expr {$judged ? "" : ", not judged once a spare is used"}]]
    if {$judged && $farthest > $spare_distance_aim} {
        finding spare_distance [format "%s is %.3f um from the nearest complete group" $farthest_cell $farthest]
    }
}
if {$judged} {
    puts [format "RESULT spare_distance %s %.3f %s" $level $farthest [verdict spare_distance]]
} else {
    puts [format "RESULT spare_distance %s %s" $level [expr {[llength $complete] ? [format %.3f $farthest] : "none"}]]
}

# Kinds that are free in the same groups share one measurement.
set measured [dict create]
set kind_lines {}
foreach kind $use_kinds {
    set free_groups {}
    foreach group $group_names {
        dict for {group_kind inst} [dict get $groups $group] {
            if {[use_kind $group_kind] eq $kind && ![is_used $inst]} {
                lappend free_groups $group
                break
            }
        }
    }
    if {![llength $free_groups]} {
        puts "no $kind of $level is free"
        lappend kind_lines "RESULT spare_distance_$kind $level none"
        continue
    }
    if {![dict exists $measured $free_groups]} {
        dict set measured $free_groups [list {*}[farthest_from $free_groups] {}]
    }
    lassign [dict get $measured $free_groups] distance cell kinds
    dict set measured $free_groups [list $distance $cell [lappend kinds $kind]]
    lappend kind_lines [format "RESULT spare_distance_%s %s %.3f" $kind $level $distance]
}
dict for {free_groups measure} $measured {
    lassign $measure distance cell kinds
    puts [format "largest distance to a group with a free %s (%d groups) %.3f um, at %s" [join $kinds ", "] \
        [llength $free_groups] $distance $cell]
}
puts [join $kind_lines \n]

# TIES
# Every input of a free spare, clock pins included, is on its own group's tie
# net as the plan says, each tie net is driven by its group's tie cell, and it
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
        if {[is_used $inst]} {
            continue
        }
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
# No output of a free gate or flop meets any other pin or port. The tie
# cells' outputs are the tie nets, judged above.
set outputs 0
foreach group $group_names {
    dict for {kind inst} [dict get $groups $group] {
        if {$kind in {tie_low tie_high} || [is_used $inst]} {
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
# A free spare flop's clock and data pins stand on its group's tie net, so it
# is on no clock tree, and it is in no scan chain: no scan pin is on any other
# net, and its outputs load nothing.
set flops 0
foreach group $group_names {
    dict for {kind inst} [dict get $groups $group] {
        if {![[$inst getMaster] isSequential] || [is_used $inst]} {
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
# Every group holds every kind and is centred on the grid point that its name
# gives. Once placement holds the spares, every spare is FIRM, and its gates,
# ties and tie nets are dont_touch. The edit of a metal-only ECO clears
# dont_touch on the spares that it uses and on their groups' tie nets, and
# leaves it cleared, so those are held by FIRM alone.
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
    set group_used 0
    dict for {kind inst} [dict get $groups $group] {
        if {![$inst isPlaced]} {
            finding spare_grid "[$inst getName] is not placed"
            set placed 0
        }
        if {$held && [$inst getPlacementStatus] ne "FIRM"} {
            finding spare_grid "[$inst getName] is [$inst getPlacementStatus], not FIRM"
        }
        if {[is_used $inst]} {
            set group_used 1
        } elseif {$held && ![[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
            finding spare_grid "[$inst getName] is not dont_touch"
        }
    }
    foreach side {low high} {
        set net [$block findNet ${group}_$side]
        if {$held && !$group_used && $net ne "NULL" && ![$net isDoNotTouch]} {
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
