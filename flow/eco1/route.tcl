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
# leaves it open without a marker.
set names [split [string trim [read [open $::env(NETS_FILE)]]] \n]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_route -start_incremental
foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    if {[string match eco1_* $name]} {
        set iterms [$net getITerms]
        odb::dbNet_destroy $net
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
        foreach iterm $iterms {
            $iterm connect $net
        }
    } else {
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
    }
}
puts "ECO nets routed again: [llength $names]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1.rpt

set unguided {}
foreach name $names {
    if {![llength [[$block findNet $name] getGuides]]} {
        lappend unguided $name
    }
}
if {[llength $unguided]} {
    error "ECO nets without route guides: $unguided"
}

# DETAILED ROUTING
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_2_route_antennas.rpt

# FILL
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $::env(OUTPUT_DB)
