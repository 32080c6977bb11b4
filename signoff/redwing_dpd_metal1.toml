include = ["signoff/redwing_dpd.limits.toml", "signoff/redwing_dpd.bumps.toml"]
design = "designs/redwing_dpd_metal1.json"

# Eight lane copies and ten SRAMs: each tool gets three times its usual time.
patience = 3

# cfg_clk is core_clk halved at its source and edge-aligned with it.
related_clocks = [["core_clk", "cfg_clk"]]

# The reference netlist is the patched RTL's synthesis, so equiv proves the
# wired layout against the patch.
[files]
synth = "build/redwing_dpd_metal1/synth/1_2_yosys.v"
odb = "build/redwing_dpd_metal1/final/6_final.odb"
gds = "build/redwing_dpd_metal1/final/6_final.gds"

# METAL-ONLY ECO
# The NOR2 and NAND2 of spare group spare_c7_r1 gate the sequencer's latch
# load with the core reset (eco/redwing_dpd_metal1.wiring). Every cell of
# release 2.0's top, fill included, stays where it was with its master, so
# only wires and vias may differ.
[frozen]
start = "build/redwing_dpd/final/6_final.odb"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
# The held route may use M2 to M6 and their vias, and its V1 vias land on
# the cells' M1 pins. The grid's layers from V6 up must stay as they were.
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]

# ECO SIZE
# Set from the edit before the route: eight nets gain or lose a pin (the two
# new nets, the two trigger roots _04989_ and _05010_, the two core reset nets
# _11723_ and _11724_, and the group's tie nets). The held route may release
# a neighbour at a blocked corner for each, so more than 16 rerouted nets
# would mean that the route spread beyond the edit.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 16

[[mode]]
name = "func"
sdc = ["constraints/redwing_dpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/redwing_dpd_shift.sdc"]

# PORTS BEYOND THE LOCKED LIMITS
# The converter tile abuts the south edge, so the transmit ports drive 4 fF.
[[timing.port]]
name = ["tx*"]
load_ff = 4

[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 0.900]

# Scan ports are static in functional mode; a fifth of the period is left
# outside so that they still get a hold repair.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

# The lane is hardened once and placed eight times.
[[macro]]
name = "dpd_lane"
lef = "build/dpd_lane/final/dpd_lane.lef"
gds = "build/dpd_lane/final/6_final.gds"
lib = { SS = "build/dpd_lane/final/dpd_lane_SS.lib", TT = "build/dpd_lane/final/dpd_lane_TT.lib", FF = "build/dpd_lane/final/dpd_lane_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains are stitched after placement, and the RTL ties scan_out[1:0] low until then"

[[allow]]
what = "latch"
names = ["scan_chain*_lockup*"]
reason = "lockup latch where the top's scan chain 0 passes from the cfg_clk flops to the core_clk flops"

# AXI4-LITE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (0) or SLVERR (2) only, so the low bit of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register and memory word is 32 bits wide and written whole, so the byte offset within a word is not decoded"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
reason = "both resets assert asynchronously and are released through the reset synchronizer of their own domain"
