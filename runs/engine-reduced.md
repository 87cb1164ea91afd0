# Engine on the reduced chip

The reduced chip is the CI case. Its bundle (`build/chip/reduced/bundle`,
exported with rc.json calibrated on lone wires) holds seven partition ports,
the clock mux and the divider, and 1174 registers on the root with two more
behind the mux. The build is

    calamansi-cts build --bundle build/chip/reduced/bundle --out OUT

and the whole chain is `make -C flow/trunk trunk ARR=reduced RUN=NAME
CORES=5`: build, apply, the shared repair, global route with the merged
guides, detailed route, extraction, guide check and measurement. The stock
baseline's measurement is `build/chip/reduced/base/measure/measure.json`.

## Build

| commit | run time | exit | engine skew SS / FF | registers at SS | cause of the change |
|---|---|---|---|---|---|
| 41093a1 | 454.8 s | 1 | 19.05 / 13.75 ps | up to 225.7 ps early | start of this pass |
| b397af7 | 19.6 s | 0 | 8.27 / 8.01 ps | up to 173.5 ps early | planned padding, faster clustering and timing |
| b2e3792 | 12.1 s | 0 | 8.79 / 8.45 ps | -155.9 to +29.0 ps | register trees of their own |
| 254928e | 27.0 s | 0 | 7.64 / 7.86 ps | -53.8 to +39.2 ps | register trees balanced, half the slew limit |
| d5fe157 | 24.8 s | 0 | 7.64 / 7.86 ps | -53.8 to +39.2 ps | layers chosen over the whole path |
| 59c4ed1 | 17.7 s | 0 | 7.38 / 8.24 ps | up to 46.7 ps | neighbouring buffers joined shape to shape |

Two runs of d5fe157 wrote identical change lists. The skew columns give the
worse mode. At 59c4ed1 the first attempt met, with a modelled trunk of
200.1 fF and leaf nets of 825.0 fF at SS.

Most of the 455 s went to the tree-wide program. Every element's effect
was found by timing the whole tree again in all eight views, the dense
simplex carried one row per net and view, and clustering searched the grid
again from every waiting item after each merge. Now each mode and corner is
timed once (the other derate view follows by scaling, since every delay and
no slew carries the derate), only edges with a partition port below them are
elements, and each merge costs one search.

The padding did not converge because a round's wire was drawn as hairpins
at once and the next round could only add. The program now solves for the
whole plan again at each round's timing, moves no plan by more than 40 um in
a round, and is drawn in three parts (60, 85 and 100%), each followed by a
new plan. Most planned wire used to be lost in drawing (`draw u_tile2/clk:
planned 30.9 added 0.0`), because a hairpin that did not fit at the asked
depth was not tried smaller and the ports' last edges were 5 gcells long.
Hairpins are now tried at half the length until they fit, the program plans
only what can be drawn, and a port's last stage stands 7.5 um back from the
port. Sizes move in the first round and, for a port's own last stage, in
every round, because a plain wire knob cannot reach the ratio that the
partitions' latencies need. The program minimizes one excess per view shared
by every port, so a window out of reach still gives the smallest spread.

Registers now hang from their driver through a tree of their own, balanced
on their own arrivals, and a chain of buffers by the driver that brings the
mean arrival nearest the common targets. Register branches take no part in
the ports' stage count.

    attempt with 7 stages: 9 port scenarios outside the window, mux legs private (worst spread 10.08 ps)
    attempt with 7 stages: met, mux legs shared (worst spread 7.86 ps)
    registers func/slow: 1174 pins, largest error against the target 53.8 ps

## Flow runs

| run | engine | result |
|---|---|---|
| trunk-dev | b397af7 | repair stopped: 583 hold endpoints, `RSZ-0060 Max buffer count reached` after 2054 buffers |
| trunk-dev2 | b2e3792 | repair stopped: 715 hold endpoints, RSZ-0060 after 2068 buffers, hold WNS -373.3 ps at `coder_held$_DFF_P_/D` |
| trunk-dev3 | 254928e | routed with 0 DRC, guide check failed, measured by `make -C flow/trunk measure-trunk ARR=reduced RUN=trunk-dev3 CORES=5` |

In trunk-dev2 the repair's placement estimate put `coder_held` at 587.1 ps
at FF, where the engine had 281.4 ps. One BUFx4 of the register tree read
191.6 ps on its own. The trunk's hook leaves the clock wires at the
platform's clock RC (51.4 ohm/um, 0.145 fF/um), where the stock branch sets
M5 (19.3 ohm/um, 0.172 fF/um) and rc.json has 19 ohm/um and 0.067 fF/um.
Holding the register tree to half the slew limit (shorter nets, stronger
buffers) let trunk-dev3 pass repair (591 hold endpoints, worst slack at the
estimate -41.1 ps setup, -31.4 ps hold).

## Measured, trunk-dev3 against the stock baseline

`tests/e2e/compare.py` with `--noise-ps 2.25`, since no rerun of the
baseline was measured.

| figure | trunk-dev3 | stock | bar |
|---|---|---|---|
| skew func SS / FF | 43.3 / 35.3 ps | 81.1 / 44.5 ps | 22.5 ps, missed |
| skew half SS / FF | 40.8 / 36.4 ps | 459.5 / 244.6 ps | 22.5 ps, missed |
| stage counts func, half | [7], [7] | [5, 6, 8, 9], [6, 8, 9, 17] | met |
| trunk violations | 0 | 0 | met |
| trunk capacitance at SS | 208.8 fF | 267.2 fF | 21.9% below, met |
| leaf capacitance at SS | 957.9 fF | 1246.3 fF | met |
| setup WNS func SS | -16.3 ps | 12.5 ps | missed |
| hold WNS func SS / FF | -41.5 / -32.3 ps | 6.3 / -6.4 ps | missed |
| DRC | 0 | 0 | met |

Measured minus modelled arrival, late view, func:

| port | SS | FF |
|---|---|---|
| u_coder0, u_coder1 | +74.6, +73.0 ps | +41.6, +40.8 ps |
| u_dmux | +76.2 ps | +36.5 ps |
| u_tile0 to u_tile3 | +113.9, +115.2, +87.2, +111.5 ps | +66.2, +67.4, +46.5, +65.4 ps |

Stage by stage on the path to `u_tile0/clk` at SS, the root net adds 22 ps
before the first buffer (27.1 ps against 4.8 ps, slew 56.7 ps against 14.5
ps), which every port shares. The rest comes from the long nets. The
extracted wire capacitance is 1.1 to 1.4 times the model on the nets over
100 um (`ctr_net_2248`: 235 um, 24.0 fF extracted against 16.8 fF,
`ctr_net_2242`: 260 um, 25.5 against 18.3 fF), so the slew into the next
stage grows (175.6 ps against 103.0 ps at `ctr_buf_2231/A`) and each such
stage is 18 to 32 ps late. The tiles' paths hold two of these nets and the
coders' one, which is the skew. The lone-wire calibration, which held to 10
ps on the sparse mini top, reads low on a routed chip with neighbours.

The guide check failed on 26 nets: 24 leave their guides (16 of them only
on M3 near a pin, `ctr_net_2405` and `ctr_net_2420` of the register tree
along M6 at 196 and 198 sample points) and 2 short nets route 35 and 60%
shorter than modelled. It also reported 113 `ctr_` nets as held nets
without wires in the bundle, because the hook holds the trunk through
repair, and 4 of the chip's own held nets the same way.

## Capacitance experiment, trunk-c13

To test that cause, the same build ran at 8e6c4f9 on a copy of the bundle
whose rc.json capacitance was raised 1.3 times on every layer (the middle
of the ratios above), and that trunk went through the same post-placement
flow by hand: finish.tcl with the hook of 01a1b92 (which estimates the
trunk's clock wires from the bundle's rc.json), then `make -C flow/trunk
measure-trunk ARR=reduced RUN=trunk-c13 CORES=5`. The guide check was not
run. The bundle copy is not committed, and rc.json itself is unchanged.

| figure | trunk-dev3 | trunk-c13 | stock |
|---|---|---|---|
| engine skew, worst | 7.86 ps | 7.36 ps | |
| measured skew func SS / FF | 43.3 / 35.3 ps | 16.8 / 14.7 ps | 81.1 / 44.5 ps |
| measured skew half SS / FF | 40.8 / 36.4 ps | 10.5 / 14.7 ps | 459.5 / 244.6 ps |
| model error func SS | +73.0 to +115.2 ps | +32.6 to +44.4 ps | |
| model error func FF | +36.5 to +67.4 ps | +12.0 to +19.6 ps | |
| hold endpoints before repair | 591 | 104 | 114 |
| trunk capacitance at SS | 208.8 fF | 177.9 fF (33.4% below) | 267.2 fF |
| leaf capacitance at SS | 957.9 fF | 975.6 fF | 1246.3 fF |
| setup WNS func SS | -16.3 ps | -6.8 ps | 12.5 ps |
| hold WNS func SS / FF | -41.5 / -32.3 ps | -3.3 / -38.5 ps | 6.3 / -6.4 ps |

Every scenario measured inside B, with stage counts of [7] in both modes, no
trunk violation and no DRC. The error left is nearly common to every port
(a spread of 11.8 ps at SS), which is what one refinement round is for. The
root net's 22 ps is part of it. Setup and hold at the top stay worse than
the stock tree's.

## Refinement round

`make -C flow/trunk refine ARR=reduced RUN=trunk-dev3 ROUND=1 CORES=5`
first stopped in the engine on the bundle exported from the repaired
database (`dont-touch net coder_sync\[1\] is not in the floorplan`): the
export lists every held net, the trunk's own included, with DEF escapes.
Since c294e43 the engine compares held names without escapes, leaves held
nets with the trunk's prefix to the tree, and takes cells an earlier run
placed as standing on their own sites. Refine then corrected the tree
(3 cells resized, 42 nets given new guides, corrected model skew 9.50 /
14.29 ps in func, exit 1), but the replay stopped in `calamansi::apply` on
its first resize (`ODB-0368 Attempt to change master of dont_touch instance
ctr_buf_2223`), because the hook holds every `ctr_` cell and the hold is
kept in the repaired database. No refined trunk was routed or measured.

## Mini top

`tests/engine_e2e/run.sh` at 59c4ed1: 13 passed, 1 failed, 2 min 7 s. The
measured skew is 2.8, 3.7, 18.4 and 7.9 ps (func and half, SS and FF), the
largest model error 8.4 ps (half, SS). The guide table fails on
`ctr_net_54`, the last edge into `u_part2/clk`, routed 8864 DBU against
10016 modelled (11.5%, over both 10% and one gcell), because the router
stops at the port's shape rather than its centre. The register chain had
added three such nets between neighbouring buffers (126 DBU routed against
837), which 59c4ed1 models shape to shape.

## Open

* A refinement round cannot be replayed while the trunk's cells stay held
  (apply or the hook must release them first).
* rc.json reads 1.1 to 1.4 times low on routed nets over 100 um, which
  trunk-c13 confirms. The export's calibration must see the neighbours of a
  routed chip before the CI case can meet B without the experiment's copy.
* Top-level setup and hold are worse than the stock tree's in every run
  (trunk-c13: setup WNS -6.8 ps against 12.5 ps, hold WNS at FF -38.5 ps
  against -6.4 ps). The registers are built to within about 60 ps of the
  target, which is not enough for the paths into the partitions.
* `engine/tests/two_modes.rs` still fails: the bypass leg carries 45 ps of
  the divider's 80 ps at SS (u_dmux 538.6 ps in func, 573.8 ps in half).
  The path program's certificate asks for slow-to-fast ratios of 2.62 and
  1.89 and offers 0.03 to 3.38, so the ratio is in reach and the 38.3 ps gap
  is one of amount: the leg's wire and one size step cannot carry 80 ps.
