include = "signoff/redwing_dpd.limits.toml"
design = "designs/redwing_dpd.json"

[files]
synth = "build/redwing_dpd/synth/1_2_yosys.v"
odb = "build/redwing_dpd/final/6_final.odb"
gds = "build/redwing_dpd/final/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]
