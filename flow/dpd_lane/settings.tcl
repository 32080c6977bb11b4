# SYNTHESIS
set netlist build/dpd_lane/synth/1_2_yosys.v
set sdc constraints/dpd_lane_func.sdc
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}

# FLOORPLAN
set start_utilization 0.58
set lane_margin 1.62                 ;# six rows, for endcaps and pin access
source flow/row.tcl
set macro_lefs {}
set macro_libs {}

# PLACEMENT
set place_density 0.70
set direct_ports {}

# ROUTING
set min_routing_layer M2
set min_clock_layer M4
set max_routing_layer M6
set pin_layer M5

# PORT CELLS
# Cells at these ports are moved to their pins after global placement.
set pinned_ports {rx_i[*] rx_q[*] rx_valid tx_i[*] tx_q[*] tx_valid tx_clk}

# Ports whose launch flops are SLVT.
set launch_ports {tx_i[*] tx_q[*] tx_valid}

# PIPELINE STAGES
# The registers that each stage loads, by their names after flattening.
set stage_registers {
    R   {buffer.sample_*}
    E1  {envelope_unit.x3* envelope_unit.y3*}
    E2  {envelope_unit.x5* envelope_unit.y5*}
    E3  {envelope_unit.x7* envelope_unit.y7*}
    E4  {envelope_unit.x9* envelope_unit.y9*}
    E5  {envelope_unit.x11* envelope_unit.y11_negative*}
    E6  {envelope_unit.envelope*}
    S7  {TAP*.unit.envelope_s7* TAP*.unit.segment_* power.accumulator*}
    S8  {TAP*.unit.offset_* TAP*.unit.slope_* TAP*.unit.envelope_s8*}
    G9  {TAP*.unit.partial_*}
    G10 {TAP*.unit.gain_i* TAP*.unit.gain_q*}
    M11 {output_unit.sum_* output_unit.carry_*}
    A12 {output_unit.shifted_*}
    O13 {output_unit.result_*}
    P14 {tx_i_inverted* tx_q_inverted* tx_valid_inverted*}
}

# CLOCK TREE
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set hold_margin 10.0                 ;# ps, taken back by flat timing
set forwarded_outputs {tx_i[*] tx_q[*] tx_valid}
set clock_trunk_script ""
set clock_balance_script ""
set cts_options {-repair_clock_nets}
set forwarded_clock_gate tx_clock_gate.icg
set forwarded_clock tx_clk
set forwarded_delay_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
set forwarded_clock_aim -11.0         ;# ps, data minus clock at the pins, SS
set clock_root_ports {core_clk}

# SPARE CELLS
# A grid of 5 by 8 groups over the core (63.936 x 95.31 um), one group a cell
# of 12.787 x 11.914 um, so that no logic cell is more than about 9 um from a
# group. The clearances keep groups off the core's edge rows and 6 um from the
# clock root at core_clk.
set spare_pitch {12.7872 11.91375}
set spare_origin {8.0136 7.576875}
set spare_core_margin 1.0
set spare_macro_clearance 2.0
set spare_clock_clearance 6.0
set spare_distance_aim 10.0          ;# um, any logic cell to the nearest complete group
set spare_grid_tolerance 3.0         ;# um, a group's centre from its grid point
