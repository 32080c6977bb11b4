# SYNTHESIS
set netlist build/redwing_dpd/synth/1_2_yosys.v
set sdc constraints/redwing_dpd_func.sdc
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}

# FLOORPLAN
source flow/row.tcl
set macro_halo 2.0                   ;# keep-out for cells around every macro
set pin_channel 8.0                  ;# free of macros on an SRAM's pin side
set sram_lift 8.0                    ;# SRAMs above the lanes
set sram_edge_clearance 10.0         ;# capture SRAMs from the core's ends
# The routed lane's views, at every stage: its LEF is the one the GDS is
# streamed with, so the placed obstructions and pins are those of sign-off.
set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "build/dpd_lane/final"}]
set macro_lefs [list $lane_views/dpd_lane.lef \
    $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef \
    $::env(PLATFORM_DIR)/lef/fakeram_256x128.lef]
set macro_libs [list $lane_views/dpd_lane_@CORNER@.lib \
    $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
    $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib]

# PLACEMENT
set place_density 0.65
set place_above_blocks 1             ;# fence the band during global placement
set fence_masters {dpd_lane fakeram_256x64} ;# blocks under the fence
set pinned_ports {}
set pin_loads {core_clk cfg_clk}     ;# clock muxes beside their pins
set edge_buffered_ports {s_axi_* irq frame_strobe core_rst_n cfg_rst_n scan_mode scan_en scan_in* scan_out*}
set launch_ports {}
set direct_ports {rx*_clk rx*_i[*] rx*_q[*] rx*_valid tx*_clk tx*_i[*] tx*_q[*] tx*_valid}

# ROUTING
set min_routing_layer M2
set min_clock_layer M4
set max_routing_layer M7
set pin_layer M5
set side_pin_layer M4

# PIPELINE STAGES
# The top's registers are reported as a whole.
set stage_registers {}

# CLOCK TREE
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set hold_margin 10.0                 ;# ps, taken back by flat timing
set sram_masters {fakeram_256x64 fakeram_256x128}
set forwarded_outputs {tx*_i[*] tx*_q[*] tx*_valid}
set clock_trunk_script flow/redwing_dpd/clock_trunk.tcl
set trunk_buffer BUFx12_ASAP7_75t_SL
set clock_balance_script flow/redwing_dpd/clock_balance.tcl
set delay_buffer BUFx4_ASAP7_75t_L
set delay_step 25.0                  ;# ps, about one delay buffer at SS
set clock_trim_script flow/redwing_dpd/clock_trim.tcl
set delay_trim_step 8.0              ;# ps, about one flavour swap at SS
set cts_options {-clk_nets {core_registers_clock cfg_clock}}
set sram_net_pattern clknet_0_core_registers_clock
set sram_branch_buffer BUFx8_ASAP7_75t_SL
set sram_branch_span 40.0            ;# um of SRAM clock branch a buffer drives
set sram_clock_lead 60.0             ;# ps, SRAM clock pins ahead of the registers
set forwarded_clock_gate ""
set clock_root_ports {}

# SPARE CELLS
# Columns at half the lane pitch (77.184 um) from the first lane's centre, so
# that every other column runs down a channel between lanes. One row at the
# lanes' mid-height keeps only the channel columns, and one row 96 um above it
# crosses the middle of the band of the top's own logic. Points in a lane,
# within 3 um of an SRAM or within 15 um of the clock muxes are dropped.
set spare_pitch {38.592 96.0}
set spare_origin {35.748 54.0}
set spare_core_margin 1.0
set spare_macro_clearance [expr {$macro_halo + 1.0}]
set spare_clock_clearance 15.0
set spare_distance_aim 65.0          ;# um, any logic cell to the nearest complete group
set spare_grid_tolerance 3.0         ;# um, a group's centre from its grid point
