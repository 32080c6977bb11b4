# SPLICE
# The wiring of the nets that the held route routed (the touched nets and any
# released ones) is copied from its database into the guided database, op by
# op, so that every other wire stays exactly as the release drew it. Each
# copied wire is decoded again and compared with its source. The region of
# the routed nets is written for the check that follows (region_check.tcl).
source flow/$::env(LEVEL)/settings.tcl
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set held_db [odb::dbDatabase_create]
odb::read_db $held_db $::env(HELD_DB)
set held_block [[$held_db getChip] getBlock]

set names {}
foreach file [list $::env(NETS_FILE) $::env(RELEASED_FILE)] {
    foreach name [split [string trim [read [open $file]]] \n] {
        if {$name ne ""} {
            lappend names $name
        }
    }
}

# A wire as a list of ops, with layers, vias and terminals by name, so that
# wires of two databases can be compared.
proc wire_ops {wire} {
    set ops {}
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set op [$decoder next]
        set id [$decoder getJunctionId]
        switch -- $op \
            $::odb::dbWireDecoder_END_DECODE {
                break
            } \
            $::odb::dbWireDecoder_PATH {
                lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]]
            } \
            $::odb::dbWireDecoder_JUNCTION {
                lappend ops [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
            } \
            $::odb::dbWireDecoder_SHORT - \
            $::odb::dbWireDecoder_VWIRE {
                error "wire opcode $op is not copied by this stage"
            } \
            $::odb::dbWireDecoder_RULE {
                set rule [$decoder getRule]
                lappend ops [list rule [[$rule getNonDefaultRule] getName]]
            } \
            $::odb::dbWireDecoder_POINT {
                lappend ops [list point $id {*}[$decoder getPoint]]
            } \
            $::odb::dbWireDecoder_POINT_EXT {
                lappend ops [list point_ext $id {*}[$decoder getPoint_ext]]
            } \
            $::odb::dbWireDecoder_VIA {
                lappend ops [list via $id [[$decoder getVia] getName]]
            } \
            $::odb::dbWireDecoder_TECH_VIA {
                lappend ops [list tech_via $id [[$decoder getTechVia] getName]]
            } \
            $::odb::dbWireDecoder_RECT {
                set offsets {}
                for {set i 0} {$i < 4} {incr i} {
                    lappend offsets [$wire getData [expr {$id + $i}]]
                }
                lappend ops [list rect {*}$offsets]
            } \
            $::odb::dbWireDecoder_ITERM {
                set iterm [$decoder getITerm]
                lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            } \
            $::odb::dbWireDecoder_BTERM {
                lappend ops [list bterm [[$decoder getBTerm] getName]]
            } \
            default {
                error "unknown wire opcode $op"
            }
    }
    odb::delete_dbWireDecoder $decoder
    return $ops
}

# Writes a list of ops into a new wire of net. Junction ids of the source are
# mapped to those that the encoder returns.
proc write_ops {net ops} {
    global block tech
    set encoder [odb::new_dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set junctions {}
    set n [llength $ops]
    for {set i 0} {$i < $n} {incr i} {
        set op [lindex $ops $i]
        set args [lrange $op 1 end]
        set next [lindex $ops [expr {$i + 1}] 0]
        switch -- [lindex $op 0] {
            path - junction {
                if {[lindex $op 0] eq "path"} {
                    lassign $args layer_name type
                    set layer [$tech findLayer $layer_name]
                    set start [list $layer]
                } else {
                    lassign $args junction layer_name type
                    set layer [$tech findLayer $layer_name]
                    set start [list [dict get $junctions $junction]]
                }
                if {$next eq "rule"} {
                    set rule_name [lindex $ops [expr {$i + 1}] 1]
                    set rule [[$block findNonDefaultRule $rule_name] getLayerRule $layer]
                    $encoder newPath {*}$start $type $rule
                    incr i
                } else {
                    $encoder newPath {*}$start $type
                }
            }
            point {
                lassign $args id x y
                dict set junctions $id [$encoder addPoint $x $y]
            }
            point_ext {
                lassign $args id x y ext
                dict set junctions $id [$encoder addPoint $x $y $ext]
            }
            via {
                lassign $args id name
                dict set junctions $id [$encoder addVia [$block findVia $name]]
            }
            tech_via {
                lassign $args id name
                dict set junctions $id [$encoder addTechVia [$tech findVia $name]]
            }
            rect {
                $encoder addRect {*}$args
            }
            iterm {
                lassign $args inst mterm
                $encoder addITerm [[$block findInst $inst] findITerm $mterm]
            }
            bterm {
                $encoder addBTerm [$block findBTerm [lindex $args 0]]
            }
            default {
                error "op [lindex $op 0] has no writer"
            }
        }
    }
    $encoder end
    odb::delete_dbWireEncoder $encoder
}

# Junction ids differ between the two wires; the comparison drops them.
proc shape_ops {ops} {
    set out {}
    foreach op $ops {
        switch -- [lindex $op 0] {
            point - point_ext - via - tech_via {
                lappend out [lreplace $op 1 1]
            }
            junction {
                lappend out [lreplace $op 1 1]
            }
            default {
                lappend out $op
            }
        }
    }
    return $out
}

# The region of the routed nets' old and new wires, 2 um wider on each side.
proc routed_region {names} {
    global block held_block
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    set xs {}
    set ys {}
    foreach name $names {
        foreach wire [list [[$block findNet $name] getWire] [[$held_block findNet $name] getWire]] {
            if {$wire eq "NULL"} {
                continue
            }
            foreach op [wire_ops $wire] {
                if {[lindex $op 0] in {point point_ext}} {
                    lappend xs [lindex $op 2]
                    lappend ys [lindex $op 3]
                }
            }
        }
    }
    return [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
        [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
}

set region [routed_region $names]
set out [open $::env(REGION_FILE) w]
puts $out $region
close $out

set copied 0
foreach name $names {
    set source [$held_block findNet $name]
    set net [$block findNet $name]
    if {$source eq "NULL" || $net eq "NULL"} {
        error "net $name is missing from one of the databases"
    }
    if {[$source getWire] eq "NULL"} {
        error "net $name has no wire after the held route"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set ops [wire_ops [$source getWire]]
    write_ops $net $ops
    if {[shape_ops [wire_ops [$net getWire]]] ne [shape_ops $ops]} {
        error "net $name: the copied wire differs from the routed one"
    }
    incr copied
}
puts "Nets spliced: $copied"

set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_2_route_antennas.rpt]
if {$antenna_nets} {
    error "$antenna_nets nets break the antenna rule after the held route"
}
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
