# HELD ROUTING
# A scratch session from the DEF and guides of the guided database. Every
# routed signal net that the patch did not touch is made special, its wiring
# redrawn as special wires of the same shapes, so that the detailed router can
# neither rip it up nor move it. The router then routes the touched nets
# alone, around those shapes. Nets released by an earlier round (RELEASED_FILE)
# keep their wires and guides and may be rerouted, and the corner gaps that
# earlier rounds found (BLOCKAGES_FILE) are blocked. After a splice, the next
# round starts from the spliced layout (HELD_DEF), in which only the nets at
# a newly blocked corner are routed again. The splice stage copies the
# routed nets' wiring into the guided database, whose other wires stay as the
# release left them.
source flow/$::env(LEVEL)/settings.tcl
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(HELD_DEF)
read_guides $::env(HELD_GUIDES)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

proc read_names {file} {
    set names {}
    if {[file exists $file]} {
        foreach name [split [string trim [read [open $file]]] \n] {
            if {$name ne ""} {
                dict set names $name 1
            }
        }
    }
    return $names
}
set touched [read_names $::env(NETS_FILE)]
set released [read_names $::env(RELEASED_FILE)]

# A segment's shape: the width of its layer or rule, each end extended by its
# own extension or by half the width, as the database draws it.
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

# The decoder cannot return a patch's offsets to Tcl. The wire stores them
# as the patch's own datum and the three operands after it.
proc rect_offsets {wire index} {
    set offsets {}
    for {set i 0} {$i < 4} {incr i} {
        lappend offsets [$wire getData [expr {$index + $i}]]
    }
    return $offsets
}

proc other_layer {via layer} {
    if {[$via getBottomLayer] eq $layer} {
        return [$via getTopLayer]
    }
    return [$via getBottomLayer]
}

# Redraws one net's wire as a special wire and returns the number of shapes.
proc hold_net {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set count 0
    set points {}
    set layer NULL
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
            $::odb::dbWireDecoder_JUNCTION - \
            $::odb::dbWireDecoder_SHORT - \
            $::odb::dbWireDecoder_VWIRE {
                if {$op != $::odb::dbWireDecoder_JUNCTION} {
                    error "[$net getName]: wire opcode $op is not drawn by this stage"
                }
                set layer [$decoder getLayer]
                set half [expr {[$layer getWidth] / 2}]
                lassign [dict get $points [$decoder getJunctionValue]] x y
                set ext $half
                set started 1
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
                    odb::dbSBox_create $swire $layer {*}[segment_box $x $y $ext $nx $ny $next_ext $half] NONE
                    incr count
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
                odb::dbSBox_create $swire $via $x $y NONE
                incr count
                dict set points [$decoder getJunctionId] [list $x $y]
                set layer [other_layer $via $layer]
                set half [expr {[$layer getWidth] / 2}]
                set ext $half
            } \
            $::odb::dbWireDecoder_RECT {
                lassign [rect_offsets $wire [$decoder getJunctionId]] dx0 dy0 dx1 dy1
                odb::dbSBox_create $swire $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}] NONE
                incr count
            } \
            $::odb::dbWireDecoder_ITERM - \
            $::odb::dbWireDecoder_BTERM {
            } \
            default {
                error "[$net getName]: unknown wire opcode $op"
            }
    }
    odb::delete_dbWireDecoder $decoder
    odb::dbWire_destroy $wire
    $net setSpecial
    return $count
}

set held_nets 0
set held_shapes 0
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [dict exists $released [$net getName]]} {
        continue
    }
    # The router reads the guides of special nets too.
    $net clearGuides
    if {[$net getWire] eq "NULL"} {
        # A net with one pin or with pins joined by abutment has no wire; it
        # is held as it is.
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted [$net getName]
        }
        $net setSpecial
        continue
    }
    incr held_shapes [hold_net $net]
    incr held_nets
}
puts "Held nets: $held_nets, shapes: $held_shapes"
if {[llength $unrouted]} {
    puts "Nets held without wires: [llength $unrouted]: [lrange $unrouted 0 19]"
}

# From the second splice on, the layout is the last splice's, and only the
# routed nets at a blocked corner (RIPUP_FILE) lose their wires.
set ripped 0
foreach name [dict keys [read_names $::env(RIPUP_FILE)]] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr ripped
    }
}
puts "Nets routed: [dict size $touched] touched, [dict size $released] released, $ripped routed again"

# The gaps that earlier rounds' checks found between a routed and a held
# corner are blocked, 1 nm wider on every side so that none is empty. The
# router keeps a wire its spacing away from a blockage, so the routed corner
# moves off the held one.
set blockages 0
if {[file exists $::env(BLOCKAGES_FILE)]} {
    foreach line [split [string trim [read [open $::env(BLOCKAGES_FILE)]]] \n] {
        if {$line eq ""} {
            continue
        }
        lassign $line layer_name x0 y0 x1 y1
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set grow 1
        odb::dbObstruction_create $block $layer [expr {min($x0, $x1) - $grow}] [expr {min($y0, $y1) - $grow}] \
            [expr {max($x0, $x1) + $grow}] [expr {max($y0, $y1) + $grow}]
        incr blockages
    }
}
puts "Corner blockages: $blockages"

set drc_report $::env(REPORTS_DIR)/5_2_held_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $::env(HELD_ITERATIONS) -verbose 1

# The held nets that a marker names are the candidates for the next round.
set blocking {}
set markers 0
if {[file exists $drc_report]} {
    foreach line [split [read [open $drc_report]] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> name]
                    && ![dict exists $touched $name] && ![dict exists $released $name]
                    && [$block findNet $name] ne "NULL" && [[$block findNet $name] getSigType] ni {POWER GROUND}} {
                    dict set blocking $name 1
                }
            }
        }
    }
}
set out [open $::env(BLOCKING_FILE) w]
puts -nonewline $out [join [dict keys $blocking] \n]
close $out
puts "Held route markers: $markers, held nets in them: [dict size $blocking]"

set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_2_route_antennas.rpt]
puts "Held route antenna nets: $antenna_nets"
write_db $::env(OUTPUT_DB)
