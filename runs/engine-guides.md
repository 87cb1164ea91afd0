# Engine guides near register pins, and the register tree's slew

The first chip's run `trunk2` (runs/trunk-first.md) failed its guide check
and its engine build exited 1 on one net's slew. This record covers the cause
of both and the engine changes of commits 938db37 (guides), cfe93b1 and
bb84cc9 (register tree repeaters), 2d7366a (guide check and specification)
and f31d296 (tracks taken by power straps).

## Where the routed wires left the guides

The guide check was run again on the routed `trunk2` database with
`flow/trunk/check.tcl` (commit 1157aa3, as `make check-trunk` does, on a copy
of the first chip's bundle). The engine of 1157aa3 rebuilds the `trunk2` tree
exactly, change list included.

    trunk net ctr_leafnet_2954 leaves its guides at 4 sample points, first on M2 at (356961 89055)
    trunk net ctr_net_3332 leaves its guides at 1 sample points, first on M7 at (305616 83496)
    trunk net ctr_net_3341 is 102695 DBU long, the engine's 130464 (-21.3%)
    dont-touch net phase_en has no wires in .../floorplan.def

33 of 151 nets left their guides, 3 were outside the length allowance, and
both held nets read as unrouted. Reading the routed wires with odb and
sampling them as the check does gave five causes.

1. 429 of the 1,763 sink pins stood two gcells away from where the engine
   put them. The placement leaves 429 registers mirrored (203 FN, 226 S), and
   the legalizer after hold repair puts every one back in its row's
   orientation (N or FS), so the clock pin moves across the cell.
2. `tree.json` kept only the guides that overlap an edge's own path. The
   gcells around a pin beside the path were in the change list but not in
   the tree, and the flow merges the tree's guides, so the router never had
   them.
3. Pin access stopped at the layers below the trunk and one gcell around
   the pin. The detailed router's M2 and M3 wires of these nets end up to
   two gcells from a pin (segment ends at 0, 1, 2 and 3 gcells: M2 2324,
   1208, 58 and 2, M3 2992, 1419, 90 and 3), and it reaches a pin on M5 from
   the neighbouring gcells on that layer.
4. Padding hairpins were folded into earlier ones. On `ctr_net_3341` a
   second hairpin ran back beside the first, so its legs stood 0 and 3 gcells
   apart. The router ran straight along M4 and across on M6 at row 33, and
   the net was routed 27.8 um short. On `ctr_net_3332` a hairpin one gcell
   deep inside an earlier one left a two-gcell jog on M7 that the router
   went straight through.
5. The held nets are now written under SPECIALNETS, and the check read
   NETS only.

The global router's own guides for these nets (`5_1_route.guide`) cover
its M2 and M3 runs between neighbouring registers, which is what the engine's
pin access now does in the same gcells.

## Changes

Pin access covers every layer from the pin's own up to the layer the net
runs on there, one gcell out on the trunk layers and two gcells out below
the trunk. A movable cell's pin is covered both as placed and mirrored
(`Sink::flipped`). Every guide of the change list is in the tree, beside the
path held by the nearest edge of its net. A hairpin is refused when any other
gcell of its path lies inside its loop or within the legs' gap of it. The
guide check reads a held net's wires from both sections of the DEF. The
rules are in the specification's Guides section.

The engine was not repeatable: the register clusters of the root and of the
coders' clock-logic cell were built in hash-map order, so leaf names and
buffer sites changed between runs (3 of 9 builds of one bundle differed).
The owners, and the padding program's slew and capacitance rows, are now
taken in a fixed order, and 6 builds in a row were identical to `trunk2`.

## Offline check against the routed trunk2

Each engine was built on the same bundle and checked against the routed
`trunk2` database with the check of 2d7366a. The routes follow the old
guides, so this shows that the new guides cover them, not that a new route
stays inside.

| engine | cells, nets, paths | guide rectangles in the tree | nets outside | length misses | held nets |
|---|---|---|---|---|---|
| 1157aa3 | as `trunk2` | 39,025 | 33 of 151 | 3332, 3317, 3341 | unread (check of 1157aa3) |
| 938db37 without the hairpin rule | as `trunk2` | 44,387 | 3 of 151 | 3332, 3317, 3341 | held |
| 938db37 | 7 padded edges moved | 44,416 | 6 of 151 | 3332, 3317, 3341 | held |

The three nets left with the guide rules alone are the two folded hairpins
and `ctr_net_3315`, whose route reaches the coder's clock pin on M5 from the
gcell below it, where the engine came in on M6 and M7 because its grid blocks
M5 in the pin's own gcell (the pin straddles the partition's edge). With the
hairpin rule the padded edges take new paths, which the old routes do not
follow. No path of 938db37 has two gcells within three gcells of each other
and six or more apart along the path, where `trunk2` had two such edges.

`ctr_net_3317` is routed 10.3% short. Its path steps down one gcell row and
up again, which the gcell model counts as 1,140 DBU and the router draws as
96 DBU along the row boundary. Short nets are inside the allowance: the two
of run `trunk` (468 and 414 DBU against 1,095 and 1,191) came from an engine
before commit 59c4ed1, which joins neighbouring buffers shape to shape, and
in `trunk2` the largest excess of a net under five gcells is 270 DBU against
the 570 DBU of one gcell. The check's floor stands.

## Register tree slew

`ctr_net_3607` is the register tree's feed. The chain that brings the
registers to the common target stands by the root, and its last buffer
(BUFx16f) drove 253.6 um of M4 and M5 to the register tree's top, 150.2 ps
at SS against a limit of 144 ps (160 ps, the top of the partitions' latency
tables, less the 10% margin). A register tree farther from its driver than
one trunk stage's reach now takes repeaters that far apart before the chain
is grown. They are stages of the register tree, so no partition port path
changes (the port rows of the two reports below are identical, 8 stages in
both modes). Commit cfe93b1 spaced them by the register tree's own reach,
which also changed the reduced chip's tree, and bb84cc9 keeps them to trees
beyond a trunk stage's reach.

    calamansi-cts build --bundle <first chip bundle> --out OUT

| engine | exit | cells | nets | register error SS / FF |
|---|---|---|---|---|
| 938db37 | 1, net slew | 149 | 155 | 26.7 / 27.5 ps |
| cfe93b1 | 0 | 150 | 156 | 25.3 / 23.0 ps |
| bb84cc9 (with f31d296) | 0 | 149 | 155 | 29.5 / 23.0 ps |

## Power straps on the trunk layers

On the reduced chip's first end-to-end run (below) `ctr_net_2234` left its
guides at 21 points on M6. Its hairpin's top ran on gcell row 106, between a
VDD and a VSS strap of 288 DBU at y = 60400 and 60784, and the router put the
wire on the last free track of row 105. The engine's grid gave that row two
free tracks, because a shape took the tracks it covers plus one. A shape now
takes every track whose wire would come within spacing of it, three quarters
of a pitch from its edge, counted from the DEF's track positions, which
leaves no track in that row (commit f31d296). The first chip's build met
every check with it, with a worst engine spread of 7.22 ps.

## Reduced chip end to end

    E2E_CORES=2 tests/e2e/run.sh        (worktree build folder, engine of 938db37)

The partitions were rebuilt: the build folder's stamps hash their inputs
with their absolute paths, so copies of another checkout's partition runs
are never current. Every stage passed, and both guide checks failed:

| run | engine | nets outside | length misses | held nets |
|---|---|---|---|---|
| main checkout's `trunk-dev3` | before this work | 23 of 111 | 2 | |
| `trunk` | 938db37 | 12 of 114 | 0 | held |
| `trunk-r1` (refined) | 938db37 | 13 of 114 | 0 | held |

The misses left were M3 runs 1.3 to 2.3 um from a register pin (4 leaf
nets, 3 of them at a mirrored register), M3 and M4 runs 1.2 to 1.6 um from a
trunk buffer's pin (4 nets), single points on M4 and M5 along two trunk
routes, and two M6 runs, one of them on the strap row described above. The bars
against the stock runs were 23 of 29 met; the misses are top-level setup and
hold, as in the first chip's runs.

The trunk steps were then repeated with later engines. With cfe93b1 and with
f31d296, OpenROAD crashed (signal 11 in `grt::GlobalRouter::getPinGridPositions`
under `repair_timing -setup`, `UnbufferMove`) in the flow's repair on
global-route parasitics, three times at the same point, where 938db37's tree
passed.

With bb84cc9 (repeaters only where a trunk stage cannot reach, and the
strap rule of f31d296) the trunk steps of `tests/e2e/run.sh` (trunk, one
refinement round, both guide checks and the bars) ran to the end on the
same partitions, placement, bundle and stock runs:

| run | engine | nets outside | length misses | held nets |
|---|---|---|---|---|
| `trunk` | bb84cc9 | 12 of 114 | 0 | held |
| `trunk-r1` (refined) | bb84cc9 | 13 of 114 | 0 | held |

Both guide checks still fail. The two strap-row nets are inside now. Of the
27 points left in `trunk`, 17 lie 1.3 to 2.5 um from a trunk buffer's or a
register's pin on M2 to M4 (10 nets, 3 of them at a mirrored register), and
the other 10 lie along three trunk routes, 4 to 15 um from any pin. One of those is an M7 wire on the track
at x = 174416, 4 DBU outside the guide's column, which its 32 DBU width
overlaps. The bars were 24 of 29 met: skew at most 16.7 ps against 22.5 ps,
7 stages on every port path, no trunk violation, trunk capacitance 27.0%
below the stock tree's, and setup at both corners and FF hold in func
missed against the stock runs (refined run, `build/e2e-rerun/bars.txt`).

## Unit tests

| test | fails before |
|---|---|
| `route::tests::pins_are_reached_on_every_layer_up_to_the_route` | on 1157aa3 |
| `route::tests::a_second_round_of_detours_keeps_clear_of_the_first` | on 1157aa3 |
| `build::tests::the_tree_holds_every_guide_of_the_change_list` | with the new pin access and the old tree filter |
| `build::tests::a_register_far_from_the_root_takes_repeaters` | without the repeaters (net slew) |
| `grid::tests::tracks_and_blocking` (two straps a pitch apart) | on 1157aa3 (6 tracks left, not 4) |
| `bundle::tests::a_movable_register_carries_its_mirrored_pin` | new field, did not compile before |

The fixed order of the register owners has no unit test, because the old
order failed only at random. The held-net reading was seen to fail once on a
copy of the bundle with one `phase_en` point moved ("dont-touch net phase_en
differs from its start").

`tests/tcl/run.sh` passes (20 of 20), its `moved_guide` case among them,
so the unchanged check still fails on a guide moved away from its route.

## Open

The first chip was not routed again with the new guides. The grid change
moves some trunk routes on both chips, so the offline figures above are for
the engines without it. `ctr_net_3315`
(the route into a partition pin that straddles the partition's edge) and the
one-row jog of `ctr_net_3317` are not fixed.

## Pin access where the router takes it (trunk6-r1)

The guide check of the first chip's refined run `trunk6-r1` failed on 14
nets, with no length miss and both held nets held. The routed wires of
`6_final.odb` were sampled as the check does and set against the refined
tree's guides, the router's own guides (`5_1_route.guide`) and the pins'
preferred access points.

    trunk net ctr_leafnet_2265 leaves its guides at 2 sample points, first on M3 at (278433 128857)
    trunk net ctr_net_3347 leaves its guides at 3 sample points, first on M4 at (116253 84972)
    trunk net ctr_net_3315 leaves its guides at 7 sample points, first on M4 at (239484 31212)

Every access point the router chose lies on its pin, in the pin's own gcell
(the registers' CLK and the buffers' A and Y on M1), so the guides lacked
none of them. What the guides lacked was the wire between an access point
and the net's route. All 33 points outside lie within 372 DBU of a guide on
their own layer, and 9 of them within 30 DBU. The router's own guides held
8 of the 33 points, in 4 of the 14 nets, so taking them over would not have
been enough.

| nets | where the router left the guides | what the guides lacked |
|---|---|---|
| 7 leaf nets (`ctr_leafnet_135`, 808, 1207, 1252, 1729, 1770, 2265) | one M3 strap straight down a column between two register pins (or a leaf buffer's Y and a register) 5 to 6 gcells apart | the middle gcell, 3 gcells from both pins, beyond the 2 gcells of pin access |
| `ctr_leafnet_1389`, `ctr_net_3359`, `ctr_net_3339` (at `ctr_buf_3325/A`) | the drop from the trunk layers to M2 and M3 made 3 gcells before the pin | M2 and M3 along the path's last gcells |
| `ctr_net_3506` | an M2 and M3 L between two leaf buffer inputs 5 by 3 gcells apart | the corner gcell, 3 gcells from one pin |
| `ctr_net_3542`, `ctr_net_3339` (at `ctr_buf_3338/Y`), `ctr_net_3347` | the via at the end of an M4 run, 3 to 84 DBU past the gcell edge, and the turn to M5 on the first track past a bend | one gcell past the end of the run |
| `ctr_net_3315` | M5 straight up the column of `u_coder1/clk`, where the path climbs one column aside because its grid blocks M5 in the pin's gcell | the column beside the path's approach |

## Changes

Only `Router::guides` in `engine/src/route.rs` changed (commits fc4811d,
6be8c68 and 525d8ff, with the constants `PIN_REACH_GCELLS`,
`TRUNK_PIN_REACH_GCELLS`, `APPROACH_GCELLS` and `JOG_GCELLS`). Pin access
reaches 3 gcells out below the trunk and 2 on the trunk layers. Every run on
one layer reaches one gcell past both ends, except into a gcell within two
gcells of a part of the path more than four gcells further along it, so
that no hairpin's foot is bridged. The gcells on both sides of the path
within four gcells of a pin are covered on the layers the path uses there
and the trunk layers next to them. At a one-gcell step between two parallel
runs, each run may continue in the other's gcells for three gcells before
the step. The check (`calamansi::check_guides`, its rule, its one-gcell pin
allowance and its 10% tolerance) and the Tcl merge are unchanged, and the
tree's nodes, edges and change list are identical apart from guides.

The tree of `trunk6-r1` holds 166,162 gcells of guide per layer against
105,525 before: 90,719 against 62,111 below the trunk and 76,453 against
43,414 on the trunk layers. The build report still passes "guides on free
resources".

| test | fails without |
|---|---|
| `route::tests::pins_are_reached_on_every_layer_up_to_the_route` | the reach of 3 and 2 gcells |
| `route::tests::runs_reach_one_gcell_past_their_ends` | the run ends |
| `route::tests::the_approach_to_a_pin_may_stand_aside` | the approach (`APPROACH_GCELLS` = 0) |
| `route::tests::a_one_gcell_step_may_move_along_its_runs` | the step (`JOG_GCELLS` = 0) |
| `route::tests::hairpin_adds_length_and_guides_stay_on_boundaries` | unchanged, passes with the run ends |

## First chip, detailed routing again

The engine of each commit rebuilt `trunk6`'s tree from the first chip's
bundle and refined it with `trunk6`'s measurement, as `make refine` does.
The engine of c3c317d reproduces `trunk6` and `trunk6-r1` byte for byte, and
the new engines give the same nodes, edges and change list apart from the
guides. A script in the checkout's build folder then read `trunk6-r1`'s
`5_1_grt.odb`, set `set_routing_layers -signal M2-M7 -clock M4-M7`, merged
that run's `5_1_route.guide` with the new tree (`calamansi::merge_guides`),
read the merged file, ran `detailed_route -verbose 1` on 4 threads as
`flow/chip/finish.tcl` does and wrote `5_2_route.odb`, which
`flow/trunk/check.tcl` then checked as `make check-refine` does (held nets
against the frozen placement's bundle).

| route | guides | nets outside | length misses | held nets | DRC violations | wire length | route time, peak memory |
|---|---|---|---|---|---|---|---|
| `trunk6-r1` | c3c317d | 14 of 151 | 0 | held | 3 | 78,723 um | |
| reroute 1 | 6be8c68 | 3 of 151 (3322, 3341, 3466) | 0 | held | 3 | 78,691 um | 18 min 50 s, 5.4 GB |
| reroute 2 | 525d8ff | 2 of 151 (3317, 3521) | 1 (3317) | held | 3 | 78,719 um | 14 min 12 s, 5.3 GB |

    trunk net ctr_net_3317 leaves its guides at 2 sample points, first on M4 at (236064 133884)
    trunk net ctr_net_3317 is 11002 DBU long, the engine's 12648 (-13.0%)
    trunk net ctr_net_3521 leaves its guides at 4 sample points, first on M5 at (208092 205788)

Each engine's guides were also checked against the routes already made. The
guides of 6be8c68 hold every net of `trunk6-r1`'s route, and those of
525d8ff hold every net of both `trunk6-r1`'s route and reroute 1, so the
three nets of reroute 1 (runs past a jog's step and a pin's approach on the
neighbouring trunk layer) are covered by 525d8ff. A version that widened
only the last four gcells of each path into a pin left 9 nets of reroute 1
and 11 of reroute 2 outside, so it was dropped.

The check still fails on the first chip. `ctr_net_3317` carries padding as
a dip two rows deep, four gcells from the coder's clock pin, and the router
ran one row higher along the widened approach, 13.0% short (it was 8.6%
short in `trunk6-r1`). `ctr_net_3521` turns one gcell early at a bend 5
gcells from any pin and runs four gcells of M5 in the column beside the
path. Neither is a pin's access. The first is a padding shape near a pin,
which the engine should not draw as a shallow dip, and the second a bend
whose corner the router cuts.

## Reduced chip end to end

    E2E_CORES=4 tests/e2e/run.sh partitions place routed      (engine of 525d8ff)

The partitions and views were current from copies of the main checkout's
build, the placement and bundle were made again, and the trunk and its
refinement round ran to the end (739 s and 750 s). Both guide checks fail,
on 4 of 113 nets each, where the CI rehearsal of the main checkout had 11.

The stock baseline of the same run was killed by the system out of memory
in detailed routing (the machine was shared), so its rerun was stopped and
the bars were not computed.

| run | nets outside | length misses | held nets |
|---|---|---|---|
| `trunk` | 4 of 113 (2221, 2228, 2234, 2263) | 1 (2234, -13.9%) | held |
| `trunk-r1` (refined) | 4 of 113, the same | 1 (2234, -13.9%) | held |

    trunk net ctr_net_2221 leaves its guides at 35 sample points, first on M7 at (174416 52905)
    trunk net ctr_net_2228 leaves its guides at 2 sample points, first on M3 at (113841 93468)
    trunk net ctr_net_2234 is 15039 DBU long, the engine's 17466 (-13.9%)
    trunk net ctr_net_2263 leaves its guides at 2 sample points, first on M4 at (141124 85740)

No point is left at a pin: every one lies 3,300 DBU or more from the nearest
pin of its net. `ctr_net_2221` runs M7 on the track 4 DBU outside its
column, as in the earlier runs. `ctr_net_2228` hops between two M4 tracks
across a row edge through a 96 DBU piece of M3, a layer that its route does
not use there, and `ctr_net_2263` overruns an M4 guide by up to 236 DBU.
`ctr_net_2234` carries padding as a hairpin that starts at its driver, and
the widened pin access let the router move the hairpin's first leg one
column toward the driver's pin and its last run one row toward the dmux's
clock pin, 2,427 DBU short. It was inside in the runs of bb84cc9 above.

`tests/tcl/run.sh` passes (20 of 20), its `moved_guide` case among them,
so the unchanged check still fails on a guide moved away from its route.

## Open

The guide checks still fail on both chips, on 2 of 151 nets of the first
chip's reroute and 4 of 113 of the reduced chip, and none of the points left
is at a pin. Two of the nets are routed more than 10% short because the
wider access around a pin lets the router shorten padding that starts or
ends within four gcells of it (`ctr_net_3317` on the first chip,
`ctr_net_2234` on the reduced chip). Keeping the approach narrow on a path
that doubles back was written and unit-tested but not routed, so it is not
in the engine. The rest are tracks on a gcell edge, a jump through a lower
layer and a bend whose corner the router cuts, far from any pin.

The first chip was rerouted from `trunk6-r1`'s global route only, with its
extraction, measurement and bars not run again, so the new guides' effect on
skew and capacitance there is not measured. The reroute's DRC count (3) and
wire length are those of `trunk6-r1`.

## Folds, bends and edge tracks (trunk7)

The reroute of `trunk6-r1` left `ctr_net_3317` 13.0% short and
`ctr_net_3521` outside at a bend, and the reduced chip left four nets
outside. Their routes, set against the tree's paths gcell by gcell, gave
five causes.

1. A padding detour near a pin was widened by the pin's approach. On
   `ctr_net_3317` the path dips two rows and comes back four gcells from
   `u_coder0/clk`, the approach covered the row between, and the router ran
   along it. The same happened to `ctr_net_2263` (a hairpin at its driver's
   pin, run one row short) and `ctr_net_2234` (pin access inside a hairpin
   at the driver).
2. The router cuts a bend's corner. `ctr_net_3521` turns one column early and
   runs four gcells of M5 beside the path.
3. A track less than half a pitch outside a gcell edge is taken as the
   gcell's own. `ctr_net_2221` runs M7 on x = 174416, 4 DBU outside the
   column at 174420, and on the first chip the routes of `trunk7` ran M6 and
   M7 runs on such tracks up to the via past the run's end.
4. At a bend on the lowest trunk layer the router changes tracks through
   M3 (`ctr_net_2228`, 96 DBU of M3 across a row edge).
5. Near a pin the router drops from M6 or M7 to M4 or M5 a few gcells
   before the pin, beside the path (`ctr_net_3495`, `ctr_net_3484` and the
   coder pin of `ctr_net_3287`).

The patch that kept the approach narrow on any path that doubles back
applied, but it was not taken. It turns off the approach along the whole of
such a path, far from the fold too, and leaves the pin access and the other
widenings inside the fold, which is how `ctr_net_2234` was cut.

## Changes

Only `engine/src/route.rs` changed: `Router::guides`, the new
`Router::folds`, `Router::edge_tracks` and `Router::shifted`, the function
`offset`, and the constants `CORNER_GCELLS` (4) and `BRIDGE_GCELLS` (2).
The check and the Tcl merge are unchanged.

* A fold is the inside of a U turn of a path, between its legs, from the
  bottom run back to the end of the shorter leg. Where the guides would
  cross one row of a fold with no gap wider than two gcells, every gcell
  inside it is taken out of the guides, apart from the path itself. A long
  fold that the guides do not cross (a path that steps aside one gcell and
  back along 90 gcells) keeps its jogs.
* At a bend between runs of two gcells or more, the inside of the corner
  beside the last four gcells of each run is covered.
* At a bend, the layer below the lowest one used there covers the bend's
  gcell and the gcells before and after it.
* Beside every run, and the gcell past each end, the open gcell across an
  edge with a track of the run's layer less than half a pitch outside it is
  covered on that layer and the trunk layers next to it, inside folds too.
* The approach to a pin stands aside on the lower trunk layers as well, and
  the path within five gcells of a pin carries every trunk layer below its
  own.

Every rebuilt tree has the same nodes, edges and change list as its run
apart from the guides, and its build report passes "guides on free
resources". The guides of `trunk7`'s tree grow from 199,512 gcells (all
layers, engine of the main checkout) to 214,613, against 126,166 in the tree
that `trunk7` was routed with.

| test | fails without |
|---|---|
| `route::tests::nothing_but_the_path_lies_inside_a_fold` | the fold rule |
| `route::tests::pin_access_keeps_out_of_a_hairpin_at_the_driver` | the fold rule |
| `route::tests::a_long_shallow_fold_keeps_its_jogs` | the crossing test (every fold cleared) |
| `route::tests::a_bend_may_turn_early` | the corner (`CORNER_GCELLS` = 0) |
| `route::tests::a_bend_keeps_the_layer_below_for_its_via` | the layer below a bend |
| `route::tests::a_run_covers_a_track_just_past_its_edge` | the edge tracks, their ends, or the layers next to them |
| `route::tests::a_track_past_the_edge_is_kept_inside_a_fold` | edge tracks taken out by the fold rule |
| `route::tests::the_approach_carries_the_trunk_layers_below_its_own` | the lower trunk layers in the approach |
| `route::tests::a_path_near_a_pin_carries_the_trunk_layers_below_its_own` | the lower trunk layers within five gcells |
| `route::tests::hairpin_adds_length_and_guides_stay_on_boundaries` | also fails without the fold rule, because the corner rule reaches into the hairpin |

Each was seen to fail with its rule turned off in the source and to pass
with it. The whole engine suite passes, `routing_grid`'s
`trunk_guides_stay_off_blocked_gcells` among them, which failed once on an
edge-track rule that ignored blocked gcells, so the rule covers open gcells
only.

## First chip, detailed routing of trunk7 again

`trunk7` was built by the engine of the main checkout before the wider pin
access (c85622d), so its own route is the reference for guides without any
of the rules above. The engine of each commit below rebuilt its tree from
the first chip's bundle, with the same nodes, edges and change list apart
from the guides. A script in the checkout's build folder read `trunk7`'s
`5_1_grt.odb`, set `set_routing_layers -signal M2-M7 -clock M4-M7`, merged
`trunk7`'s `5_1_route.guide` with the rebuilt tree
(`calamansi::merge_guides`), read the merged file and ran
`detailed_route -verbose 1` on 4 threads, as `flow/chip/route.tcl` does.
`flow/trunk/check.tcl` then checked each route as `make check-trunk` does.

| route | guides | nets outside (of 131) | length misses | held nets | DRC violations | wire length | route time, peak memory |
|---|---|---|---|---|---|---|---|
| `trunk7` | c85622d | 21 | 2236 | held | 3 | 78,611 um | 12 min 54 s, 6.0 GB |
| reroute 1 | bda9713 | 17 | 2236, 3320 (+10.1%), 3555 (+11.6%) | held | 3 | 78,667 um | 14 min 51 s, 5.6 GB |
| reroute 2 | 336336c with the five-gcell rule of d594e2d | 9 | 2236, 3555 (+11.4%) | held | 3 | 78,673 um | 13 min 31 s, 5.5 GB |
| reroute 3 | a350dd5 | 8 | 2236 | held | 3 | 78,608 um | 12 min 55 s, 5.6 GB |

    trunk net ctr_net_3328 leaves its guides at 19 sample points, first on M5 at (197676 104272)
    trunk net ctr_leafnet_265 leaves its guides at 14 sample points, first on M4 at (15996 104556)
    trunk net ctr_net_3559 leaves its guides at 7 sample points, first on M4 at (164748 206988)
    trunk net ctr_leafnet_2236 is 1872 DBU long, the engine's 3703 (-49.4%)

Between the reroutes each new rule was first checked against the routes
already made, sampled as the check does: the guides of reroute 3 hold 13 of
the 17 nets that left reroute 1 and 3 of the 9 that left reroute 2. No net of reroute 3 is routed short or long by a fold,
and no point left outside lies beside the path: every one is in a gcell
that the guides cover on another layer. Four nets (`ctr_leafnet_265` at
x = 16 um, and `ctr_leafnet_667`, `ctr_net_3464` and 3559 along the top
channel) run M4 under their M6 guides, `ctr_net_3328` runs 3.5 um of M5 under its M7 guide, and
`ctr_leafnet_1922`, 2730 and 3066 have one point of M3 or M5 under their
M4 to M7 guides, 2,000 DBU or more from a pin. The router moves a net to the
other trunk layer of the same direction where its own is full, which the
guides do not allow, because the engine's delays assume the layer it chose.

`ctr_leafnet_2236` joins a leaf buffer and two registers within three
gcells, 1,872 DBU of M2 and M3, where the engine counts 3,703 DBU of gcell
steps; the allowance for its three edges is 1,710 DBU. It misses in every
route above, `trunk7` included, and no guide rule changes it.
`ctr_net_3555` went 11% long in reroutes 1 and 2 with detours of two rows
every 4 um along the top channel, and was inside in `trunk7` and reroute 3,
where `ctr_net_3559` beside it took M4 instead. The two nets compete for the
channel's M6 tracks.

## Reduced chip, detailed routing again

The reduced chip's `trunk` and `trunk-r1` of the run above (engine of
525d8ff) were routed again the same way, from their own `5_1_grt.odb` and
router guides, with guides from 525d8ff's engine carrying the `route.rs` of
a350dd5. Its build and refinement give the same nodes, edges and change
lists apart from the guides. Each route was checked as `make check-trunk`
and `make check-refine` do.

| route | guides | nets outside (of 113) | length misses | held nets | DRC violations | wire length | route time, peak memory |
|---|---|---|---|---|---|---|---|
| `trunk` | 525d8ff | 4 (2221, 2228, 2234, 2263) | 2234 (-13.9%) | held | 0 | 48,160 um | |
| reroute | a350dd5 | 2 (2221, 2435) | 0 | held | 0 | 48,131 um | 5 min 47 s, 4.7 GB |
| `trunk-r1` (refined) | 525d8ff | 4, the same | 2234 (-13.9%) | held | 0 | 48,168 um | |
| reroute | a350dd5 | 2, the same as `trunk` | 0 | held | 0 | 48,168 um | 5 min 41 s, 4.7 GB |

    trunk net ctr_net_2221 leaves its guides at 12 sample points, first on M7 at (174352 58225)
    trunk net ctr_net_2435 leaves its guides at 1 sample points, first on M3 at (216441 81420)

`ctr_net_2234` and `ctr_net_2263`, whose padding the wider approach let the
router cut, are inside, 9.4% and 2.3% short, and `ctr_net_2228` keeps its M3
hop inside. `ctr_net_2221` carries a hairpin eight gcells deep whose bottom
runs up column 307 on M7. The router ran that bottom two columns inside the
fold, at x = 174352, across six rows that no guide covers, so this is the
router leaving its guides rather than a guide it was given. The net is 6.5%
short. `ctr_net_2435` has one point of M3 90 DBU outside, 6 um from any pin.

## Open

The guide checks still fail, on 8 of 131 nets of `trunk7`'s reroute and 2
of 113 in both reduced-chip steps. None of the points left is beside its
path or inside a fold the guides were given. On the first chip every one
lies on the other trunk layer of the same direction, or on M3 under an M4
guide, where the router moved a net off a full layer. A rule allowing that
layer would hold them, but the router would then pick the layer and the
engine's delays would no longer match it, so it was not added. On the
reduced chip one hairpin bottom was routed outside its guides altogether.
`ctr_leafnet_2236` misses its length on the first chip with every set of
guides, because the engine counts gcell steps for a net that the router
joins within three gcells.

The reroutes start from the global routes of `trunk7` and of the reduced
chip's run. Extraction, measurement and the bars were not run again, and
`trunk7`'s refinement round was not routed. The two gcells that the router
bridges and the four gcells of a corner come from the routes above and were
not varied.

## The fold, bend and edge-track rules on the first chip: `trunk9`, withdrawn

The rules above were judged by routing stored trees again. A whole run with
them, `trunk9` (`make -C flow/trunk trunk ARR=first RUN=trunk9 CORES=6`,
engine of commit 927d891, the same tree and targets as `trunk8` apart from its
guides), lost the bars that `trunk8` met:

| figure | `trunk8` | `trunk9` |
|---|---|---|
| skew func SS / FF (ps) | 9.5 / 9.9 | 39.3 / 31.5 |
| skew half SS / FF (ps) | 10.9 / 16.4 | 39.3 / 35.9 |
| latest port, func SS (ps) | 593.9 | 634.0 |
| trunk max-transition violations at SS | 0 | 1 |
| trunk capacitance at SS (fF) | 246.6 | 259.4 |
| nets outside their guides | 32 | 22 |
| nets more than 10% short | 2 | 4 (`ctr_net_3289` -12.9%, `ctr_net_3297` -10.2%, `ctr_net_3303` -19.3%, `ctr_leafnet_2236` -49.4%) |
| bars against `base7` | 29 of 29 | 24 of 29 |

The wider guides let the router shorten padding detours and take other
layers, which moved single branches by up to 40 ps, so the rules were taken
out again (commit after 927d891) and `trunk8`'s guides stand. A guide that
holds the router closer, not a wider one, is what the remaining misses need.

## Wide-metal spacing of the power straps: measured, not merged

The guide checks of `trunk15` (17 failures) and of the reduced chip's
rehearsal trunk at 1285338 (9) were read net by net, the routed wires
against their guides (OpenROAD's `dbWireDecoder`, the check's own
sampling). The largest miss of the reduced chip, `ctr_net_2249` at 130
sample points, runs the return leg of a padding hairpin down gcell column
x 142500-143070 on M7. That column lies between a VDD and a VSS strap of
544 DBU (centres 142400 and 143072), 128 DBU apart, and its one track
between them (x 142736) was counted free. ASAP7's M7 has a spacing table
that asks 72 DBU from any shape wider than 33 DBU, so a 32 DBU wire on that
track, 48 DBU from each strap, is a violation, and the router ran the leg
one column over. M4 to M7 have the same table (72 DBU from a wide shape).
In `trunk15`'s routed DEF none of the 138 vertical M7 segments and 555
horizontal M6 segments lies on one of the 59 M7 or 58 M6 tracks between a
VDD and a VSS strap.

The change tried (branch `wide-spacing`, on cd69a41, not merged):

- the LEF reader keeps each layer's `SPACINGTABLE PARALLELRUNLENGTH`;
- a shape takes every track within its own spacing (by its width and run
  length) plus half a wire of its edge, where the grid took three quarters
  of a pitch whatever the width, and in the gcells beside it that this
  reaches, where only the gcells under the shape lost tracks;
- overlapping spacings of two straps take a track once (a bit set of
  tracks per gcell), where the counts were subtracted;
- unit tests for the three rules, and the two routing-grid tests that
  asserted a free gcell beside a wide blockage now allow the two tracks
  within its spacing. 176 engine tests passed.

| run | engine build | bars | guide check |
|---|---|---|---|
| reduced, rehearsal trunk at 1285338 (grid as on main) | every check met | 28 of 29 (hold WNS at func FF +4.7 against +8.2 ps) | 9 failures |
| reduced `trunkg` (the change, same placement and stock runs) | every check met, common targets 468.0 / 256.3 ps as before within 0.1 ps | 29 of 29 (skew 12.5 / 7.7 / 14.8 / 9.2 ps, setup SS +17.9, hold FF +10.5 ps, trunk capacitance 29.6% less) | 7 failures |
| first chip `trunk15` (main) | every check met, common target 512.3 ps at SS | 27 of 29 | 17 failures (15 outside, 2 short) |
| first chip `trunkg` | `register offset` fails: the registers' mean +30.2 ps from the common target at SS (limit 18 ps); common targets 533.0 / 298.1 ps | 26 of 29: hold WNS at func FF -3.9 ps, hold TNS -6.6 ps, setup WNS at func SS +5.0 against +7.3 ps; skew up to 21.6 ps | 9 failures, none short |
| first chip `trunkg-r1` (its refinement round) | | 26 of 29: hold WNS at func FF -3.0 ps, setup WNS at func SS +4.5 ps; skew up to 10.6 ps, trunk capacitance 35.9% less | 10 failures (8 outside, 2 short) |
| second chip, engine build only on `base3`'s bundle | `register window` fails at FF (-26.9 / +24.3 ps around the mean); common targets 586.0 / 331.5 ps against `trunk3`'s 541.9 / 301.4 ps | not routed | |

On the first chip the change moved the tree's first buffer 62 um (the root
net `clk_in` grew from 115.6 to 159.7 um), although the gcell column that
`trunk15`'s root ran up stays free in the new grid, and every port and
register came later. The hold miss of `trunkg-r1` is the path of the
README's hold bar, `log_entry[0]` into `u_stats/wd_in[0]`, with the memory
clocked 64.0 ps after the register at FF (13.6 ps on `trunk15`). The rule
itself is the design rule, and it halves the first chip's guide misses,
but with it the build loses its register offset on the first chip and its
register window on the second, so it stays out of main. What moves the
first buffer was not found.
