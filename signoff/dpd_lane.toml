include = "signoff/dpd_lane.limits.toml"
design = "designs/dpd_lane.json"

[files]
synth = "build/dpd_lane/synth/1_2_yosys.v"
odb = "build/dpd_lane/final/6_final.odb"
gds = "build/dpd_lane/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpd_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_lane_shift.sdc"]

# PORTS
# The receive and transmit ports are the top's own pins, with the same windows.
[[timing.port]]
name = ["rx_i*", "rx_q*", "rx_valid"]
modes = ["func"]
input_ns = [0.200, 0.70422]
against = "pin"

[[timing.port]]
name = ["tx_i*", "tx_q*", "tx_valid"]
modes = ["func"]
output_ns = [0.060, -0.060]
against = "pin"

[[timing.port]]
name = ["tx_*"]
load_ff = 4

# Every other port is registered in the lane and gets half the period outside.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
