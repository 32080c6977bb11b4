# Writes the die, the pins and every placed instance with its unit, for layout_picture.py.
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDefUnits]"

foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$term getBPins] {
        set box [$pin getBBox]
        puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$term getName]"
    }
}

# UNIT OF EACH CELL
# Flat synthesis keeps names on registers only, so a gate takes the name of
# the first register or macro that its output reaches.
proc owner {inst depth} {
    global owners
    set name [$inst getName]
    if {[info exists owners($name)]} {
        return $owners($name)
    }
    set owners($name) $name
    if {[$inst isBlock] || [[$inst getMaster] isSequential] || $depth > 12} {
        return $name
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach sink [[$iterm getNet] getITerms] {
            if {[$sink isInputSignal]} {
                set owners($name) [owner [$sink getInst] [expr {$depth + 1}]]
                return $owners($name)
            }
        }
    }
    return $name
}

# SPARE GROUPS
set spare_groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(spare_c\d+_r\d+)_} [$inst getName] -> group]} {
        set box [$inst getBBox]
        if {[dict exists $spare_groups $group]} {
            lassign [dict get $spare_groups $group] x0 y0 x1 y1
            dict set spare_groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set spare_groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set kind [expr {[$master isBlock] ? "macro" : "cell"}]
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] [owner $inst 0]"
}
dict for {group box} $spare_groups {
    puts $out "spare [join $box] $group"
}
close $out
