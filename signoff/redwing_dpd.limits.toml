kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_256x128 = 5.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.80845
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.90422
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["rx*_i*", "rx*_q*", "rx*_valid"]
modes = ["func"]
input_ns = [0.200, 0.70422]
against = "pin"

[[timing.port]]
name = ["tx*_i*", "tx*_q*", "tx*_valid"]
modes = ["func"]
output_ns = [0.060, -0.060]
against = "pin"

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.990]
output_ns = [0.0, 0.900]

[[timing.port]]
name = ["frame_strobe"]
modes = ["func"]
input_ns = [0.0, 0.410]

[[goal]]
figure = "bench_tx_samples_per_cycle"
min = 1.0

[[goal]]
figure = "die_area_um2"
max = 125400
