source flow/$::env(LEVEL)/settings.tcl
source flow/libraries.tcl
read_db $::env(INPUT_DB)
source flow/wires.tcl
source flow/constraints.tcl
source flow/launch.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the clock layers
# from M5 up have about 19.
set_wire_rc -clock -layer M5

# CLOCK MUX INPUTS
# The tree builder takes a gate input on a clock net for a sink and balances
# it. In the lane it put eleven delay buffers ahead of the scan input of the
# rx_clk mux, so in shift the rx_clk flops were clocked 390 ps after the
# others. Such inputs leave the clock port's net for the build and rejoin it
# after.
set off_tree {}
foreach port $clock_root_ports {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend off_tree $iterm $net
        }
    }
}
foreach {iterm net} $off_tree {
    $iterm disconnect
}

# CLOCK TREES
if {$clock_trunk_script ne ""} {
    source $clock_trunk_script
}
clock_tree_synthesis -sink_clustering_enable {*}$cts_options \
    -buf_list $cts_buffers -root_buf [lindex $cts_buffers end]

foreach {iterm net} $off_tree {
    $iterm connect $net
}

# FORWARDED CLOCK GATE
# The tree builder puts the clock gate that forwards tx_clk on the tree of
# the clock gates, which reached it 180 ps after the transmit launch flops.
# The gate moves to the leaf net that clocks most of those flops, so that the
# forwarded clock and its data leave the same leaf.
if {$forwarded_clock_gate ne ""} {
    set leaves [dict create]
    foreach cell [get_fanin -to [get_ports $launch_ports] -startpoints_only -only_cells] {
        set flop [sta::sta_to_db_inst $cell]
        dict incr leaves [[[$flop findITerm CLK] getNet] getName]
    }
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
    set gate_clock [[ord::get_db_block] findInst $forwarded_clock_gate]
    [$gate_clock findITerm CLK] disconnect
    [$gate_clock findITerm CLK] connect [[ord::get_db_block] findNet $leaf]
    puts "$forwarded_clock_gate joins $leaf with [dict get $leaves $leaf] of [tcl::mathop::+ {*}[dict values $leaves]] launch flops"
}

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source flow/constraints.tcl

# FORWARDED CLOCK DELAY
# The top times the transmit pins on the lane's view, whose arcs hold the
# lane's own tree with no common path left to credit, so its 5% derates widen
# the data-to-clock spread on both sides about equally. The data are centred
# on the window: the forwarded clock leaves through the same buffer type as
# its data, and of the delay cells after the gate, or none, the one that puts
# the middle of the data's spread nearest the aim is kept. The ECO stage
# chooses the flavour again on the extracted parasitics.
if {$forwarded_clock_gate ne ""} {
    set block [ord::get_db_block]
    set data_drivers [dict create]
    foreach port [get_ports $launch_ports] {
        set driver [[[$block findBTerm [get_full_name $port]] getNet] getFirstOutput]
        dict incr data_drivers [[[$driver getInst] getMaster] getName]
    }
    set data_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $data_drivers] 0]
    set clock_buffer [[[[$block findBTerm $forwarded_clock] getNet] getFirstOutput] getInst]
    $clock_buffer swapMaster [[ord::get_db] findMaster $data_master]
    set clock_input [$clock_buffer findITerm A]
    launch_flops_to_slvt $launch_ports

    set_logic_dc [get_pins $forwarded_clock_gate/ENA]
    unset_timing_derate
    set pins [transmit_pins $launch_ports $forwarded_clock]
    estimate_parasitics -placement
    set unbuffered [transmit_centre $pins]
    puts [format "forwarded clock delay none: data minus clock centred at %.1f ps, aim %.1f ps" $unbuffered $forwarded_clock_aim]
    set gated_net [[$gate_clock findITerm GCLK] getNet]
    insert_buffer -buffer_cell [lindex $forwarded_delay_cells 0] -net [get_nets [$gated_net getName]] \
        -buffer_name forwarded_clock_delay -net_name forwarded_clock_delayed
    set delay_cell [[[$clock_input getNet] getFirstOutput] getInst]
    estimate_parasitics -placement
    set choices [centre_forwarded_clock $delay_cell $forwarded_delay_cells $pins $forwarded_clock_aim]
    set buffered [tcl::mathfunc::min {*}[lmap {master centre} $choices {expr {abs($centre - $forwarded_clock_aim)}}]]
    if {abs($unbuffered - $forwarded_clock_aim) < $buffered} {
        set delayed_net [$clock_input getNet]
        $clock_input disconnect
        odb::dbInst_destroy $delay_cell
        odb::dbNet_destroy $delayed_net
        $clock_input connect $gated_net
        puts "forwarded clock leaves through $data_master with no delay cell"
    } else {
        puts "forwarded clock leaves through $data_master after [[$delay_cell getMaster] getName]"
    }
    source flow/constraints.tcl
}

exclude_forwarded_outputs $forwarded_outputs
estimate_parasitics -placement
if {$clock_balance_script ne ""} {
    source $clock_balance_script
    estimate_parasitics -placement
}
foreach report_corner $corners {
    report_clock_latency -include_internal_latency -scenes $report_corner
}

# LEGALIZATION
detailed_placement

# TIMING REPAIR
# Setup first, then hold at both corners with a margin that flat timing of
# the whole design takes back.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
optimize_mirroring
check_placement -verbose

launch_flops_to_slvt $launch_ports

# SUPPLIES OF NEW CELLS
global_connect

estimate_parasitics -placement
foreach report_corner $corners {
    report_clock_skew -scenes $report_corner
}
report_wns
report_tns
report_worst_slack -min

write_db $::env(OUTPUT_DB)
