# Constraints of the bad input for scripts/port_buffers.tcl: one clock and one
# input held by case analysis, which the check leaves out.
create_clock -name clk -period 1000 [get_ports clk]
set_case_analysis 0 [get_ports held]
