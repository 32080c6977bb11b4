source flow/$::env(LEVEL)/settings.tcl
source flow/libraries.tcl
read_db $::env(INPUT_DB)
source flow/wires.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
source flow/launch.tcl
exclude_forwarded_outputs $forwarded_outputs

# ROUTING RESOURCES
# With one adjustment on every layer, the lane's first detailed route put 82%
# of its wire on M2 and M3, where the cells' pins already crowd the tracks,
# and ended its first pass with 6,523 violations, 5,000 of them on M2. M2 and
# M3 are kept for short hops and pin access, and longer wires go up.
foreach {layer adjustment} {M2 0.5 M3 0.4 M4 0.2 M5 0.2 M6 0.2 M7 0.2} {
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] <= [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -verbose

# REPAIR
# Setup is repaired with 10 ps in hand, which detailed routing and extraction
# took back on the lane's first pass (-6.6 ps after routing).
estimate_parasitics -global_routing
if {[info exists clock_trim_script]} {
    source $clock_trim_script
}
report_wns
report_tns
report_worst_slack -min
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
global_route -start_incremental
detailed_placement
launch_flops_to_slvt $launch_ports
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_clock_skew
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUTPUT_DB)
