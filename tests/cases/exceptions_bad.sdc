create_clock -name core_clk -period 904.22 [get_ports core_clk]
create_clock -name rx_clk -period 904.22 [get_ports rx_clk]

# MODE
set_case_analysis 0 [get_ports scan_mode]

# CROSSINGS
# Hold between the two clocks has no meaning at an unknown phase.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

set_max_delay -ignore_clock_latency 904.22 -from [get_clocks rx_clk] -to [get_clocks core_clk]
