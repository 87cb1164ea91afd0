# the bump sites of the placed chip, for the static drop
include = ["signoff/chip.limits.toml", "build/chip/$arrangement/bumps.toml"]
name = "chip-$arrangement-$run"
design = "designs/chip-$arrangement.json"
patience = 3

[vars]
arrangement = "first"
run = "base6"

# 6_final.odb is written after extraction, which drops the detailed router's
# patches, so the filled routed database that the GDS is streamed from is
# judged in its place
[files]
synth = "build/chip/$arrangement/orfs/results/asap7/chip/$arrangement/1_2_yosys.v"
odb = "build/chip/$arrangement/$run/5_3_fillcell.odb"
gds = "build/chip/$arrangement/$run/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/mem/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/coder/fakeram7_128x64.sv"]

# The partitions' flows ran at slow and fast; their typical views are written
# from the same routed databases with the kit's typical Liberty, in a session
# of their own (make -C flow views-typical), for signoff's typical corner.
[[macro]]
name = "tile"
lef = "build/views/tile-full/tile.lef"
gds = "build/flow/tile-full/results/asap7/tile/full/6_final.gds"
lib = { slow = "build/views/tile-full/tile_slow.lib", typical = "build/views/tile-full/tile_typical.lib", fast = "build/views/tile-full/tile_fast.lib" }

[[macro]]
name = "coder"
lef = "build/views/coder-full/coder.lef"
gds = "build/flow/coder-full/results/asap7/coder/full/6_final.gds"
lib = { slow = "build/views/coder-full/coder_slow.lib", typical = "build/views/coder-full/coder_typical.lib", fast = "build/views/coder-full/coder_fast.lib" }

[[macro]]
name = "dmux"
lef = "build/views/dmux-full/dmux.lef"
gds = "build/flow/dmux-full/results/asap7/dmux/full/6_final.gds"
lib = { slow = "build/views/dmux-full/dmux_slow.lib", typical = "build/views/dmux-full/dmux_typical.lib", fast = "build/views/dmux-full/dmux_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/chip/func.sdc"]

[[mode]]
name = "half"
sdc = ["flow/chip/half.sdc"]
