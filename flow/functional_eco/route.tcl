source flow/$::env(LEVEL)/settings.tcl
source flow/libraries.tcl
read_db $::env(INPUT_DB)
source flow/wires.tcl
set block [ord::get_db_block]

# TOUCHED NETS
# The global router routes, between the start and the end of an incremental
# route, the nets created or reconnected in between. The patch was saved in a
# session of its own, so each new net is made again here and each changed net
# joined to one of its pins again, and their old wires are removed. A new net
# that the router never saw gets no guides, and the detailed router then
# leaves it open without a marker. The new nets are those whose names start
# with the cone copy's prefix (NET_PREFIX).
set names [split [string trim [read [open $::env(NETS_FILE)]]] \n]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_route -start_incremental
foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    if {[string match $::env(NET_PREFIX)_* $name]} {
        set iterms [$net getITerms]
        odb::dbNet_destroy $net
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
        foreach iterm $iterms {
            $iterm connect $net
        }
    } else {
        # A tie net may keep only dont_touch spares, whose pins odb will not
        # reconnect, so the cell's dont_touch is lifted around the reconnection.
        set iterm [lindex [$net getITerms] 0]
        set inst [$iterm getInst]
        set dont_touch [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $dont_touch
    }
}
puts "ECO nets routed again: [llength $names]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(LEVEL).rpt

set unguided {}
foreach name $names {
    if {![llength [[$block findNet $name] getGuides]]} {
        lappend unguided $name
    }
}
if {[llength $unguided]} {
    error "ECO nets without route guides: $unguided"
}

# FILL
# Fill goes in before the detailed route, so that the held route and the
# splice see the final cells. Fill cells carry supply pins alone.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $::env(OUTPUT_DB)

# The held route reads the layout from DEF: from the database, its detailed
# route stopped with a crash while writing the access points of the special
# nets. The guides go with it in the router's guide format.
write_def $::env(HELD_DEF)
set guides [open $::env(HELD_GUIDES) w]
foreach net [$block getNets] {
    if {[$net isSpecial] || ![llength [$net getGuides]]} {
        continue
    }
    puts $guides "[$net getName]\n("
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        puts $guides "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
    puts $guides ")"
}
close $guides
