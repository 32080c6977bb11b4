read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# RECORD
# The pins of every net and the place of every cell before the edit, so that
# the touched nets can be listed and any change to a cell refused.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}
set cells_before [dict create]
set inputs_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs_before $iterm
        }
    }
}

# WIRING FILE
# One edit a line: "new_net NET", "disconnect INSTANCE PIN" or "connect
# INSTANCE PIN NET". No other word is read, so a cell can be neither created,
# removed, moved nor resized from here.
set arity [dict create new_net 2 disconnect 3 connect 4]
set edits {}
set number 0
foreach line [split [read [open $::env(WIRING_FILE)]] \n] {
    incr number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    set verb [lindex $words 0]
    if {![dict exists $arity $verb] || [llength $words] != [dict get $arity $verb]} {
        error "$::env(WIRING_FILE):$number: not an edit: $line"
    }
    lappend edits [list $number {*}$words]
}
if {![llength $edits]} {
    error "$::env(WIRING_FILE) holds no edit"
}

proc find_iterm {number inst_name pin_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "$::env(WIRING_FILE):$number: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        error "$::env(WIRING_FILE):$number: $inst_name has no signal pin $pin_name"
    }
    return $iterm
}

# DONT_TOUCH
# odb refuses to reconnect a pin of a dont_touch cell or net. It is cleared
# on each spare that the file names and on that group's tie nets, and on
# nothing else, so an edit of any other held cell or net stops here.
set spares {}
foreach edit $edits {
    set inst_name [lindex $edit 2]
    if {[lindex $edit 1] ne "new_net" && [regexp {^(spare_c[0-9]+_r[0-9]+)_[a-z]+[0-9]*$} $inst_name -> group]} {
        dict set spares $inst_name $group
    }
}
set cleared {}
dict for {inst_name group} $spares {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no spare $inst_name"
    }
    $inst setDoNotTouch 0
    lappend cleared $inst_name
    foreach side {low high} {
        set tie_net ${group}_$side
        set net [$block findNet $tie_net]
        if {$net eq "NULL"} {
            error "no tie net $tie_net for $inst_name"
        }
        if {$tie_net ni $cleared} {
            $net setDoNotTouch 0
            lappend cleared $tie_net
        }
    }
}

# EDITS
# A pin is connected only when it is free, so every cut from a tie or an old
# net is written in the file. New nets carry the ECO's prefix, which the
# route stage reads to make them again for the global router.
set new_nets {}
foreach edit $edits {
    lassign $edit number verb
    switch -- $verb {
        new_net {
            set name [lindex $edit 2]
            if {![string match $::env(NET_PREFIX)_* $name]} {
                error "$::env(WIRING_FILE):$number: new net $name does not start with $::env(NET_PREFIX)_"
            }
            if {[$block findNet $name] ne "NULL"} {
                error "$::env(WIRING_FILE):$number: net $name exists"
            }
            set net [odb::dbNet_create $block $name]
            $net setSigType SIGNAL
            lappend new_nets $name
        }
        disconnect {
            lassign $edit number verb inst_name pin_name
            set iterm [find_iterm $number $inst_name $pin_name]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "$::env(WIRING_FILE):$number: $inst_name/$pin_name is not connected"
            }
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
                error "$::env(WIRING_FILE):$number: [$net getName] is a supply or special net"
            }
            $iterm disconnect
        }
        connect {
            lassign $edit number verb inst_name pin_name net_name
            set iterm [find_iterm $number $inst_name $pin_name]
            if {[$iterm getNet] ne "NULL"} {
                error "$::env(WIRING_FILE):$number: $inst_name/$pin_name is on [[$iterm getNet] getName]; disconnect it first"
            }
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                error "$::env(WIRING_FILE):$number: no net $net_name"
            }
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
                error "$::env(WIRING_FILE):$number: $net_name is a supply or special net"
            }
            $iterm connect $net
        }
    }
    puts "edit [lrange $edit 1 end]"
}

# CHECKS
# Every cell as it was, and no input left open that was connected.
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
        lappend moved $name
    }
}
if {[llength $moved] || [llength [$block getInsts]] != [dict size $cells_before]} {
    error "cells changed by the edit: $moved"
}
foreach iterm $inputs_before {
    if {[$iterm getNet] eq "NULL"} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is left open"
    }
}

# A touched net needs exactly one driver. One left with no load belongs to
# old logic that stays in place driving nothing. Its wire, which still
# reaches the pins it lost, is removed, and it is not routed, since the global
# router gives a net without loads no guides.
set touched {}
set unloaded {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ([dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net])} {
        continue
    }
    set drivers 0
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
        incr drivers
        incr loads -1
    }
    if {$drivers != 1} {
        error "net $name has $drivers drivers after the edit"
    }
    if {$loads == 0} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend unloaded $name
    } else {
        lappend touched $name
    }
}
foreach name $new_nets {
    if {$name ni $touched} {
        error "new net $name drives nothing"
    }
}

# TOUCHED NETS
set output [open $::env(NETS_FILE) w]
puts $output [join $touched \n]
close $output

set report [list "dont_touch cleared: [join $cleared]" "new nets: [join $new_nets]" \
    "cells before [dict size $cells_before], after [llength [$block getInsts]], none moved or resized" \
    "nets touched [llength $touched]: [join $touched]" \
    "nets left driving nothing, unrouted [llength $unloaded]: [join $unloaded]"]
set output [open $::env(REPORTS_DIR)/5_1_edit.rpt w]
puts $output [join $report \n]
close $output
puts [join $report \n]

write_db $::env(OUTPUT_DB)
