include = "signoff/tile.limits.toml"
name = "tile-$variant"
design = "designs/tile.json"

[vars]
variant = "full"

[files]
synth = "build/flow/tile-$variant/results/asap7/tile/$variant/1_2_yosys.v"
odb = "build/flow/tile-$variant/results/asap7/tile/$variant/6_final.odb"
gds = "build/flow/tile-$variant/results/asap7/tile/$variant/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/mem/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["flow/tile/constraint.sdc"]
