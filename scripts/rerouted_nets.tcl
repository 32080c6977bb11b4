proc fail {message} {
    puts "rerouted_nets: $message"
    puts "rerouted_nets FAIL"
    exit 1
}

# DATABASES
proc read_block {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable names no database"
    }
    set path $::env($variable)
    if {![file isfile $path] || ![file readable $path]} {
        fail "$variable $path cannot be read"
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} {
        fail "$variable $path: $message"
    }
    if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
        fail "$variable $path holds no design"
    }
    return [[$db getChip] getBlock]
}
set base [read_block BASE_DB]
set eco [read_block ECO_DB]
if {[$base getName] ne [$eco getName]} {
    fail "BASE_DB holds [$base getName] and ECO_DB holds [$eco getName]"
}

# WIRE SHAPES
# A net's wiring as the sorted list of its shapes: each segment as its layer
# and box, each via as its name and place, each patch as its layer and box.
# Sorted, the list does not depend on the order in which the router wrote the
# wire, and it leaves out the wire's pin connections.
proc segment_box {x0 y0 e0 x1 y1 e1 half} {
    if {$x0 == $x1 && $y0 == $y1} {
        set e [expr {max($e0, $e1, $half)}]
        return [list [expr {$x0 - $e}] [expr {$y0 - $e}] [expr {$x0 + $e}] [expr {$y0 + $e}]]
    }
    if {$x0 == $x1} {
        if {$y0 > $y1} {
            lassign [list $y1 $e1 $y0 $e0] y0 e0 y1 e1
        }
        return [list [expr {$x0 - $half}] [expr {$y0 - $e0}] [expr {$x0 + $half}] [expr {$y1 + $e1}]]
    }
    if {$y0 == $y1} {
        if {$x0 > $x1} {
            lassign [list $x1 $e1 $x0 $e0] x0 e0 x1 e1
        }
        return [list [expr {$x0 - $e0}] [expr {$y0 - $half}] [expr {$x1 + $e1}] [expr {$y0 + $half}]]
    }
    error "diagonal segment ($x0 $y0) ($x1 $y1)"
}

proc other_layer {via layer} {
    if {[$via getBottomLayer] eq $layer} {
        return [$via getTopLayer]
    }
    return [$via getBottomLayer]
}

proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set points {}
    set layer NULL
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        switch -- $op \
            $::odb::dbWireDecoder_PATH {
                set layer [$decoder getLayer]
                set half [expr {[$layer getWidth] / 2}]
                set started 0
            } \
            $::odb::dbWireDecoder_RULE {
                set half [expr {[[$decoder getRule] getWidth] / 2}]
            } \
            $::odb::dbWireDecoder_JUNCTION {
                set layer [$decoder getLayer]
                set half [expr {[$layer getWidth] / 2}]
                lassign [dict get $points [$decoder getJunctionValue]] x y
                set ext $half
                set started 1
            } \
            $::odb::dbWireDecoder_SHORT - \
            $::odb::dbWireDecoder_VWIRE {
                error "[$net getName]: wire opcode $op is not read by this script"
            } \
            $::odb::dbWireDecoder_POINT - \
            $::odb::dbWireDecoder_POINT_EXT {
                if {$op == $::odb::dbWireDecoder_POINT} {
                    lassign [$decoder getPoint] nx ny
                    set next_ext $half
                } else {
                    lassign [$decoder getPoint_ext] nx ny next_ext
                }
                dict set points [$decoder getJunctionId] [list $nx $ny]
                if {$started} {
                    lappend shapes [list [$layer getName] {*}[segment_box $x $y $ext $nx $ny $next_ext $half]]
                }
                lassign [list $nx $ny $next_ext 1] x y ext started
            } \
            $::odb::dbWireDecoder_VIA - \
            $::odb::dbWireDecoder_TECH_VIA {
                if {$op == $::odb::dbWireDecoder_VIA} {
                    set via [$decoder getVia]
                } else {
                    set via [$decoder getTechVia]
                }
                lappend shapes [list [$via getName] $x $y]
                dict set points [$decoder getJunctionId] [list $x $y]
                set layer [other_layer $via $layer]
                set half [expr {[$layer getWidth] / 2}]
                set ext $half
            } \
            $::odb::dbWireDecoder_RECT {
                # The decoder cannot return a patch's offsets to Tcl. The wire
                # stores them as the patch's own datum and the three after it.
                set index [$decoder getJunctionId]
                set offsets {}
                for {set i 0} {$i < 4} {incr i} {
                    lappend offsets [$wire getData [expr {$index + $i}]]
                }
                lassign $offsets dx0 dy0 dx1 dy1
                lappend shapes [list [$layer getName] [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
            } \
            $::odb::dbWireDecoder_ITERM - \
            $::odb::dbWireDecoder_BTERM {
            } \
            default {
                error "[$net getName]: unknown wire opcode $op"
            }
    }
    odb::delete_dbWireDecoder $decoder
    return [lsort $shapes]
}

# SIGNAL NETS
# Supply nets are left out. A net found in one database only counts when it
# has wiring there.
proc signal_nets {block} {
    set nets [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
    return $nets
}
set base_nets [signal_nets $base]
set eco_nets [signal_nets $eco]

# LAYERS
# The routing and cut layers of the shapes that only one side holds. A via is
# named by its own name in a shape, so its cut layer is looked up.
set tech [[$eco getDb] getTech]
proc shape_layer {shape} {
    set name [lindex $shape 0]
    if {[$::tech findLayer $name] ne "NULL"} {
        return $name
    }
    set via [$::tech findVia $name]
    if {$via eq "NULL"} {
        set via [$::eco findVia $name]
    }
    if {$via eq "NULL"} {
        fail "no layer or via $name"
    }
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            return [$layer getName]
        }
    }
    fail "via $name has no cut layer"
}

proc changed_layers {before after} {
    set layers {}
    foreach shape $before {
        if {$shape ni $after} {
            lappend layers [shape_layer $shape]
        }
    }
    foreach shape $after {
        if {$shape ni $before} {
            lappend layers [shape_layer $shape]
        }
    }
    return [lsort -unique $layers]
}

# COMPARISON
set compared 0
set rerouted {}
foreach name [lsort -unique [concat [dict keys $base_nets] [dict keys $eco_nets]]] {
    incr compared
    set before {}
    set after {}
    if {[dict exists $base_nets $name]} {
        set before [wire_shapes [dict get $base_nets $name]]
    }
    if {[dict exists $eco_nets $name]} {
        set after [wire_shapes [dict get $eco_nets $name]]
    }
    if {$before eq $after} {
        continue
    }
    if {![dict exists $base_nets $name]} {
        set kind new
    } elseif {![dict exists $eco_nets $name]} {
        set kind removed
    } elseif {![llength $before]} {
        set kind routed
    } elseif {![llength $after]} {
        set kind unrouted
    } else {
        set kind changed
    }
    lappend rerouted [list $name $kind [changed_layers $before $after]]
}

# RESULT
puts "rerouted_nets: BASE_DB $::env(BASE_DB), ECO_DB $::env(ECO_DB)"
puts "rerouted_nets: $compared signal nets compared, [llength $rerouted] with other wiring"
set all_layers {}
foreach net $rerouted {
    lassign $net name kind layers
    puts "rerouted $kind $name [join $layers ,]"
    lappend all_layers {*}$layers
}
puts "rerouted_nets: layers changed [join [lsort -unique $all_layers] { }]"
puts "RESULT rerouted_nets [llength $rerouted]"
