include = "signoff/dmux.limits.toml"
name = "dmux-$variant"
design = "designs/dmux.json"

[vars]
variant = "full"

[files]
synth = "build/flow/dmux-$variant/results/asap7/dmux/$variant/1_2_yosys.v"
odb = "build/flow/dmux-$variant/results/asap7/dmux/$variant/6_final.odb"
gds = "build/flow/dmux-$variant/results/asap7/dmux/$variant/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/mem/fakeram7_256x32.sv"]
