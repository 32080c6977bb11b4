source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name scan_clk -period 5000 [get_ports scan_clk]

# The forwarded clock ports keep their clocks so that they stay clock sources.
for {set lane 0} {$lane < 8} {incr lane} {
    create_generated_clock -name tx${lane}_clk -source [get_ports scan_clk] -divide_by 1 [get_ports tx${lane}_clk]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift: every clock mux selects scan_clk and every scan flop takes SI.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The lanes' own muxes take scan_clk in place of their receive clocks, which
# the lane views do not show, so the receive clocks are held still here.
set_case_analysis 0 [get_ports rx*_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their own delays get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# SLEW
# The lane's timing view gives its pins no transition limit, so a long wire from
# the band to a lane pin was left unbuffered (800 ps on one net). The library's
# own limit is applied to every pin.
set_max_transition 320 [current_design]

# DRIVE AND LOAD
set data_inputs [get_ports -filter "direction == input" {s_axi_* frame_strobe core_rst_n cfg_rst_n scan_mode scan_en scan_in[*] rx*_i[*] rx*_q[*] rx*_valid}]
set edge_outputs [concat [get_ports -filter "direction == output" s_axi_*] [get_ports {irq scan_out[*]}]]
set tx_outputs [get_ports {tx*_i[*] tx*_q[*] tx*_valid}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 $edge_outputs
set_load 4 $tx_outputs
set_load 4 [get_ports tx*_clk]

# PORTS ON SCAN_CLK
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 2500 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 2500 [concat $edge_outputs $tx_outputs]
set_output_delay {*}$outside -min 0 [concat $edge_outputs $tx_outputs]
