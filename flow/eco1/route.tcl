source flow/$::env(LEVEL)/settings.tcl
source flow/libraries.tcl
read_db $::env(INPUT_DB)
source flow/wires.tcl
set block [ord::get_db_block]

# TOUCHED NETS
# The global router reroutes, between the start and the end of an incremental
# route, the nets that a pin joins or leaves. The patch was saved in a session
# of its own, so one pin of each touched net is joined to it again here, and
# the net's old wires are removed.
set names [split [string trim [read [open $::env(NETS_FILE)]]] \n]
global_route -start_incremental
foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
}
puts "ECO nets routed again: [llength $names]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1.rpt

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
