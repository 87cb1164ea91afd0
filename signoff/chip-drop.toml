# the bump sites of the placed chip, for the static drop
include = ["signoff/chip.limits.toml", "build/chip/drop/bumps.toml"]
name = "chip-drop-$run"
design = "designs/chip-drop.json"
patience = 3

[vars]
run = "base1"

# The drop's top RTL is the first chip's and its placement is read from the
# first chip's by DEF, so it has no synthesis of its own and the first chip's
# netlist stands for it. The filled routed database is judged, as on the
# first chip.
[files]
synth = "build/chip/first/orfs/results/asap7/chip/first/1_2_yosys.v"
odb = "build/chip/drop/$run/5_3_fillcell.odb"
gds = "build/chip/drop/$run/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/mem/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/coder/fakeram7_128x64.sv"]

# the tile is the first version's, the coder and the dmux the drop's
[[macro]]
name = "tile"
lef = "build/views/tile-full/tile.lef"
gds = "build/flow/tile-full/results/asap7/tile/full/6_final.gds"
lib = { slow = "build/views/tile-full/tile_slow.lib", typical = "build/views/tile-full/tile_typical.lib", fast = "build/views/tile-full/tile_fast.lib" }

[[macro]]
name = "coder"
lef = "build/views/coder-drop/coder.lef"
gds = "build/flow/coder-drop/results/asap7/coder/drop/6_final.gds"
lib = { slow = "build/views/coder-drop/coder_slow.lib", typical = "build/views/coder-drop/coder_typical.lib", fast = "build/views/coder-drop/coder_fast.lib" }

[[macro]]
name = "dmux"
lef = "build/views/dmux-drop/dmux.lef"
gds = "build/flow/dmux-drop/results/asap7/dmux/drop/6_final.gds"
lib = { slow = "build/views/dmux-drop/dmux_slow.lib", typical = "build/views/dmux-drop/dmux_typical.lib", fast = "build/views/dmux-drop/dmux_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/chip/func.sdc"]

[[mode]]
name = "half"
sdc = ["flow/chip/half.sdc"]
