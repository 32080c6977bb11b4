source flow/$::env(LEVEL)/settings.tcl
source flow/libraries.tcl
read_db $::env(INPUT_DB)
source flow/wires.tcl

# The timing model counts the driving cell of the clock port into every arc,
# which makes the top's hold look better than it is. The views are written from
# the SDC with set_driving_cell left out.
rename set_driving_cell set_driving_cell_for_flow
proc set_driving_cell {args} {}
source flow/constraints.tcl
rename set_driving_cell {}
rename set_driving_cell_for_flow set_driving_cell

# Without its generated clock, tx_clk is modelled as an output clocked from
# core_clk, so the top's own generated clock on the pin finds its master.
delete_generated_clock [get_clocks tx_clk]

# CLOCK TREES
# The routed lane is timed with its extracted parasitics. Before clock tree
# synthesis the clock nets are one driver and thousands of loads, and the
# model then gives rx_clk a clock tree path of 1.2 to 1.7 ns through the clock
# mux, which the top counts against every receive input. A placed lane is
# given a trial tree in this session, not saved, for a latency of the kind
# that the real tree will have.
set_dont_use $dont_use_cells
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    set_wire_rc -clock -layer M5
    clock_tree_synthesis -sink_clustering_enable -buf_list $cts_buffers -root_buf [lindex $cts_buffers end]
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
report_clock_latency -include_internal_latency

# FORWARDED CLOCK
# The clock gate of tx_clk has its enable tied high, and OpenSTA passes no
# rising edge through a gate whose enable it holds at a constant, so the view
# had only a falling_edge arc to tx_clk and the top's generated clock on it got
# no rise latency. With the enable left free in this session the view has an
# arc for each edge, which scripts/forwarded_clock_arc.py then joins into one
# combinational arc.
if {[info exists forwarded_clock_gate] && $forwarded_clock_gate ne ""} {
    set_logic_dc [get_pins $forwarded_clock_gate/ENA]
}

# VIEWS
set views $::env(VIEWS_DIR)
write_abstract_lef -bloat_occupied_layers $views/dpd_lane.lef
write_timing_model -library_name dpd_lane_[string tolower $corner] $views/dpd_lane_$corner.lib

# LANE CLOCK LATENCY
# The top aims its own registers at the mean core_clk arrival of the lane's
# registers, which the view's clock tree paths give only as a range. It is
# read late at SS, with the slew that the top's trunk brings to the pin.
# With core_clk_only set, registers that another clock reaches too, the
# receive flops behind the rx_clk mux, are left out.
proc register_latencies {{core_clk_only 0}} {
    set latencies {}
    foreach cell [all_registers -clock [get_clocks core_clk] -edge_triggered -cells] {
        if {![get_property $cell is_clock_gate]} {
            set pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
            if {$core_clk_only && [lmap clock [get_property $pin clocks] {get_name $clock}] ne "core_clk"} {
                continue
            }
            lappend latencies [get_property $pin arrival_max_rise]
        }
    }
    return $latencies
}

if {$corner eq "SS"} {
    set_input_transition $::env(LANE_CLOCK_SLEW) [get_ports core_clk]
    set latencies [register_latencies]
    set latency_file [open $views/dpd_lane.clock w]
    puts $latency_file [format "core_clk %.2f %.2f %.2f" [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] \
        [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
    close $latency_file

    # Flat, the lanes' core_clk registers were clocked 16 ps later on
    # average than the figure above gives (run 22). That figure counts the
    # receive flops too, which the rx_clk mux clocks from rx_clk, about
    # 150 ps after its port, and the trunk brought 80 to 125 ps of slew to
    # the lanes' first clock cells, not LANE_CLOCK_SLEW. For the top's ECO,
    # the mean latency of the core_clk registers alone is written for a range
    # of slews at the pin, one line each, to be read at each lane pin's own
    # slew. The figure above stays as the clock stages balanced run 22 to it.
}

# The top's ECO balances its branches at FF as well (run 24 had cfg_clk
# 41.9 ps early there), so the FF session writes the same table.
set slew_files {SS dpd_lane.clock_slew FF dpd_lane_FF.clock_slew}
if {[dict exists $slew_files $corner]} {
    set slew_file [open $views/[dict get $slew_files $corner] w]
    foreach slew {40 60 80 100 120 140 160 200} {
        set_input_transition $slew [get_ports core_clk]
        set latencies [register_latencies 1]
        puts $slew_file [format "core_clk %d %.2f" $slew [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
    }
    close $slew_file
}
