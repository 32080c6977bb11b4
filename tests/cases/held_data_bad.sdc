# Constraints of the bad input for unheld_data_ends: one clock, the scan
# enable held at 1 as in shift mode, and a delay on every other port.
create_clock -name clk -period 1000 [get_ports clk]
set_case_analysis 1 [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports {free_en si d_*}]
set_output_delay 0 -clock clk [all_outputs]
