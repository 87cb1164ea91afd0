include = "signoff/coder.limits.toml"
name = "coder-drop"
design = "designs/coder-drop.json"

[files]
synth = "build/flow/coder-drop/results/asap7/coder/drop/1_2_yosys.v"
odb = "build/flow/coder-drop/results/asap7/coder/drop/6_final.odb"
gds = "build/flow/coder-drop/results/asap7/coder/drop/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/mem/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/coder/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/drop/coder/constraint.sdc"]
