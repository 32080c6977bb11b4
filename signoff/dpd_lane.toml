include = "signoff/dpd_lane.limits.toml"
design = "designs/dpd_lane.json"

[files]
synth = "build/dpd_lane/synth/1_2_yosys.v"
odb = "build/dpd_lane/final/6_final.odb"
gds = "build/dpd_lane/final/6_final.gds"
