# Register clock-pin slew at the typical corner

Signoff's clocks check failed on `trunk10-r1` at TT: three register clock
pins read 62.8 ps against the 60 ps limit (`slew/func/TT`, the same in half).
All three lie on one leaf net, `ctr_leafnet_2037`, which a BUFx12f drives to
21 flops of `gen_chain[0].u_stage_end` and `gen_coder[0].u_stage_in` and to
the clock pin of the statistics memory `u_stats`.

## Cause

The net was read in OpenROAD from signoff's final database and TT parasitics
of the run (`report_net`, pin slews), and its SPEF was reduced to Elmore
delays by hand.

| figure | value |
|---|---|
| pin capacitance | 32.4 to 35.0 fF, of which 25.0 fF is `u_stats/clk` |
| wire capacitance | 4.2 fF |
| wire resistance | 1,862 ohm in 59 segments |
| path resistance to `u_stats/clk` | 738 ohm, Elmore 22.2 ps |
| path resistance to `skid_data[18]`, the worst flop | 561 ohm, Elmore 16.6 ps |
| slew at the driver's output, TT | 40.8 ps |
| slew at `skid_data[18]/CLK`, TT | 62.8 ps |
| slew at `u_stats/clk`, TT | 53.6 ps |
| engine's model of the leaf, typical | 42.0 ps (limit 0.9 x 60 = 54 ps) |

The memory's pin alone loads the leaf like 50 flops, and the router took its
current through the flops' part of the spanning tree on M2 and M3, so the
flops beside the memory carry most of its charge. The engine's estimate of
that wire is light by about half of the slew. No other leaf of the run is
modelled above 40.8 ps.

## Attempts

Each was an engine build on the bundle of the first chip's placement (the
one `trunk10` was built from), compared with the engine of main on the same
bundle, which gave `trunk10`'s figures again. None was taken through the
chip flow.

| build | change | common targets SS / FF (ps) | trunk capacitance at SS (fF) | registers' mean at SS (ps) | build checks |
|---|---|---|---|---|---|
| main | none | 547.4 / 308.9 | 210.7 | 530.2 | all met |
| heavy sink alone | a sink whose pin loads more than 6 median register pins gets a leaf of its own | 573.4 / 324.4 | 215.6 | 530.8 | all met |
| heavy leaf sized | the leaf that drives such a sink is sized to 0.65 of the limit, as trunk register pins are | 567.4 / 321.9 | 276.8 | 540.8 | divider pin 85.9 ps against 39.0 ps |

A leaf of its own moved the last merge of the register tree from (110, 118)
um to (211, 138) um, and the root net that the clock port drives grew from
193 um to 308 um of wire. The partitions' trunk paths kept their buffers and
places but arrived 28 ps later at SS, so the common target rose by 26.0 ps
and the registers would stand about 40 ps before the ports in the model.
Moving that register tree's chain stage onto the nearest point of the root
net changed nothing, since the chain is grown only while the registers stand
before the target at the join. Sizing the one leaf up, with clustering
unchanged, moved the settled trunk further still and failed the build's own
check on the divider's clock pin.

Neither build was routed. A common target 20 to 26 ps higher with the
registers' mean unchanged costs the paths from the partitions into the top's
registers about that much setup, and the first chip had 9.0 ps to spare at
func SS, so the engine of main was kept for the release run. The pin stays a
listed miss of signoff's clocks check, and the engine's sensitivity (one
leaf changing the settled targets by 20 ps) is listed with it.
