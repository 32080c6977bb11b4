# LEAF REACH
# The tree builder hung a weighting register on a leaf whose buffer stood
# 145 um away, beside the capture unit, and the wire gave its clock pin
# 107 ps of slew at TT against sign-off's 60 ps (run 34). A register more
# than leaf_reach from its leaf buffer moves to the leaf of the same tree
# whose buffer is nearest. The trees are the register tree and the cfg_clk
# tree, whose leaf nets the tree builder names after their roots. In run 34
# one other register stood 89 um from its leaf buffer, and every other within
# 31 um.
set leaf_reach 40.0                  ;# um, a register from its leaf buffer

proc far_sinks {reach} {
    set block [ord::get_db_block]
    set limit [expr {round($reach * [$block getDbUnitsPerMicron])}]
    set far {}
    foreach net [$block getNets] {
        if {![regexp {^clknet_leaf_\d+_(core_registers_clock|cfg_clock)$} [$net getName] -> root]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isSequential]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance > $limit} {
                lappend far [list $iterm $root $distance]
            }
        }
    }
    return $far
}

proc move_far_sinks {reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set leaves [dict create]
    foreach net [$block getNets] {
        if {[regexp {^clknet_leaf_\d+_(core_registers_clock|cfg_clock)$} [$net getName] -> root]
                && [set driver [$net getFirstOutput]] ne "NULL"} {
            dict lappend leaves $root [list $net {*}[lrange [$driver getAvgXY] 1 2]]
        }
    }
    set moved 0
    foreach sink [far_sinks $reach] {
        lassign $sink iterm root distance
        lassign [$iterm getAvgXY] found x y
        set best ""
        set best_distance $distance
        foreach leaf [dict get $leaves $root] {
            lassign $leaf net leaf_x leaf_y
            set leaf_distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
            if {$leaf_distance < $best_distance} {
                set best $net
                set best_distance $leaf_distance
            }
        }
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {$best eq ""} {
            puts [format "leaf reach: %s stays %.1f um from its leaf buffer, no nearer leaf" $name [expr {$distance / double($dbu)}]]
            continue
        }
        set from [[$iterm getNet] getName]
        $iterm disconnect
        $iterm connect $best
        incr moved
        puts [format "leaf reach: %s moves from %s (%.1f um) to %s (%.1f um)" $name $from \
            [expr {$distance / double($dbu)}] [$best getName] [expr {$best_distance / double($dbu)}]]
    }
    return $moved
}
