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

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the RTL ties scan_out low until then"

[[allow]]
what = "latch"
names = ["scan_chain*_lockup*"]
reason = "lockup latch where scan chain 0 passes from the rx_clk flops to the core_clk flops"

# CROSSINGS
# The elastic buffer is the only functional crossing between rx_clk and
# core_clk.
[[crossing]]
scheme = "synchroniser"
from = ["buffer.write_gray", "buffer.write_started", "buffer.write_armed"]
reason = "the Gray write pointer and the write side's status, each bit through its own two-flop synchronizer into core_clk"

[[crossing]]
scheme = "reset"
from = ["buffer_reset_n"]
reason = "the buffer's reset from core_clk, asserted asynchronously and released through the write side's reset synchronizer"

# The read is not gated by the synchronized write pointer, which drives only
# the underflow and overflow flags. The entry under the read pointer is held
# only because the read starts at the centre of the buffer and both clocks are
# locked in frequency, so the crossing is not verified. Past the flags' band an
# entry can be sampled while it changes, and BUF_ERROR reports it.
[[crossing]]
scheme = "other"
from = ["buffer.entries"]
to = ["buffer.magnitude_i", "buffer.magnitude_q", "buffer.sample_i", "buffer.sample_q", "buffer.sample_valid"]
reason = "The read takes an entry on every core_clk edge without looking at the synchronized write pointer. The entry is stable only because the read starts at the buffer centre and rx_clk is locked in frequency to core_clk. Past the underflow and overflow flags an entry, its valid bit included, can be sampled while it changes, and BUF_ERROR reports it."
