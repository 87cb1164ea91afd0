include = "signoff/coder.limits.toml"
name = "coder-$variant"
design = "designs/coder.json"

[vars]
variant = "full"

[files]
synth = "build/flow/coder-$variant/results/asap7/coder/$variant/1_2_yosys.v"
odb = "build/flow/coder-$variant/results/asap7/coder/$variant/6_final.odb"
gds = "build/flow/coder-$variant/results/asap7/coder/$variant/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/mem/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/coder/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/coder/constraint.sdc"]
