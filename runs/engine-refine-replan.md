# Refinement that gives padding back on a clock mux leg

The release run's refinement round `trunk12-r1` widened the skew of
`trunk12` (func SS 10.5 to 23.3 ps, half SS 26.1 to 30.2 ps) while its model
gave 10.3 ps. This record gives the cause, the change to refine, and the
routed runs that judge it.

## Cause

`trunk12` measured the coders 18 ps earlier in half than in func at SS,
where the model had them 1 ps later. OpenSTA on the routed database
(`report` of the arrival at each pin on the coders' clock path, func and
half, SS late view) against the engine's own timing of the tree:

| stretch of the path | model (ps) | routed (ps) |
|---|---|---|
| clock root to `ctr_buf_3334/A`, shared | 120.9 | 128.1 |
| func leg, `ctr_buf_3334/A` to `ctr_buf_3330/A` | 80.1 | 93.1 |
| func leg, `ctr_buf_3330/A` to `u_clkmux/A1` | 59.8 | 66.6 |
| half leg, `u_div/CLK` to `u_clkmux/B1` | 143.7 | 144.3 |

The func leg carries 146 um of padding drawn as a hairpin on `ctr_net_3335`,
which a BUFx4 drives. The router left its guides at 12 points and the net
extracted 18.5 fF and 2,167 ohm against the model's 14.8 fF and 1,886 ohm, so
the func leg came out 20 ps slower than modelled and the half leg on time.

Refine could not correct it. Its measured correction of the coders differs
by mode, but every element of the func leg has the coders' reset
synchronizer (`coder_sync`) below it, behind the clock mux, and refine left
every element above a register alone. It could take a drawn hairpin only
out whole, which would make the func leg 60 ps early. So it moved what it
could reach: it sized the three stages that the tiles and the dmux share down
and the tiles' last stages up, and rerouted the dmux's 212 um branch, and the
dmux then measured 22 ps off the model.

## Change

- Refine turns the padding that is still drawn after its straightening step
  back into planned wire on the edge's shortest route. The program can then
  take part of it back, and an edge whose plan ends within 2 um of what was
  drawn keeps its drawn route and guides.
- Registers behind a clock-logic cell follow the mux leg of each mode. An
  element is left alone only when a register of the root's own tree (the
  divider's clock pin included) lies below it or on its driver's net. The
  report's register window of a refine leaves those registers out, and the
  tree keeps the build's register reference.

On `trunk12`'s bundle and measurement the round now shortens the func leg's
hairpin from 145.7 to 67.1 um, plans 73.5 um more on `u_coder0/clk`'s edge,
and sizes one tile stage: modelled skew 8.15, 8.75, 8.65 and 6.32 ps at func
SS, func FF, half SS and half FF. The earlier round sized ten buffers.

## Routed runs

`trunk12x` is `trunk12`'s routed database under another name, so that its
round (`make -C flow/trunk refine ARR=first RUN=trunk12x ROUND=1`) does not
overwrite the release record's `trunk12-r1`. Bars by `tests/e2e/compare.py`
against `base9`, with `rerun9` as the rerun:

| figure | `trunk12` | `trunk12-r1` (old round) | `trunk12x-r1` (new round) |
|---|---|---|---|
| skew func SS / FF (ps) | 10.5 / 14.5 | 23.3 / 21.2 | 21.0 / 21.1 |
| skew half SS / FF (ps) | 26.1 / 20.6 | 30.2 / 27.9 | 18.7 / 21.1 |
| modelled skew, worst scenario (ps) | | 10.3 | 8.75 |
| setup WNS func SS (ps), stock +7.3 | +6.8 | +7.4 | +7.7 |
| hold WNS func SS / FF (ps) | +12.8 / +8.9 | +13.9 / +9.4 | +10.5 / +9.7 |
| trunk capacitance at SS (fF), stock 346.9 | 245.6 | 284.9 | 249.7 |
| bars met | 27 of 29 | 26 of 29 | 29 of 29 |

Measured minus modelled port arrival after the new round, late view:

| scenario | coder0 | coder1 | dmux | tile0 | tile1 | tile2 | tile3 |
|---|---|---|---|---|---|---|---|
| func SS | -3.9 | -3.3 | +17.1 | +2.0 | +0.8 | -1.4 | -1.6 |
| half SS | -0.1 | +0.5 | +17.1 | +2.0 | +0.8 | -1.4 | -1.6 |
| func FF | -5.1 | -4.7 | +12.0 | -0.1 | -0.8 | -3.1 | -3.0 |

The coders now land within 5 ps of the model in both modes. The dmux is
17 ps late, as in the old round: both rounds straightened its 212 um branch
`ctr_net_3326` to 196 um, and the new route extracted 28.3 fF against
24.1 fF on the old one (1.47 times the model's capacitance where the old
route had 1.17). A measured correction holds only while a net keeps its
route, so a rerouted net carries the spread of the routed capacitance,
1.05 to 1.47 times the model on this chip's trunk nets. The new round meets
every bar, with the skew close to the bound.

## Not done

The rounds of `trunk13` and of the second chip are in their own records.
The refine does not yet keep a measured net's own extracted figures, so
rerouting remains its largest error.
