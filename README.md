# calamansi-cts

calamansi-cts builds the top-level clock trunk of a chip made of hardened
partitions on ASAP7. A Tcl package inside OpenROAD exports the placed top as a
bundle, the Rust engine `calamansi-cts` builds a bounded-skew trunk from it at
the slow and fast corners in every clock mode, and the Tcl package replays the
engine's change list into the database before top-level routing. The
specification is doc/spec.rst, the test chip doc/chip.rst, the design review
doc/design_review.rst, the engine's library doc/engine.rst, the Tcl
package doc/tcl.rst and the user guide doc/user_guide.rst.

## Layout

| path | content |
|---|---|
| engine/ | the Rust crate and its tests |
| tcl/ | the `calamansi` Tcl package: export, apply, guides, measure |
| rtl/, tb/ | the test chip (tile, coder, dmux, chip top) and its benches |
| flow/ | partition flows, views, chip placement and baseline, trunk flow |
| signoff/, designs/ | signoff configurations of the partitions |
| tests/ | test driver, cases, constraint check, planted faults, end to end runs |
| runs/ | figures and records of the runs that decided something |

## Test

    make test

runs the suites of tests/suites.txt: the engine's unit and integration tests,
the four smoke benches, the Tcl package's tests on the mini top, the reduced
chip end to end in three stages (partitions and their views, placement,
then the stock baseline and its rerun beside the bundle, the trunk and one
refinement round, with measurements and guide checks), the views' checks, the
constraint check, the reduced chip's bars and the planted faults. A suite
starts once the suites it needs have ended, and suites run side by side
within `TEST_CORES` (every core of the machine by default), the reduced chip
taking most of them and its detailed routing the whole machine. Each prints one line with its outcome and time when it
ends, and the run closes with `suites: N passed, N failed`. A suite that
needs a failed one is reported as failed without running. Suites listed in
tests/known_misses.txt are reported as known misses, and a listed suite that
passes is flagged. `tests/run_all.sh NAME...` runs the named suites only, and `tests/e2e/run.sh` runs the reduced
chip alone on `E2E_CORES` cores. CI calls `make test` through `.ci/run`,
which installs what it needs.

`make full` rebuilds every full-size result from committed files under the
run names quoted below: the full partitions, their views and their signoff,
then for the first chip and after it the second, the placement, the stock
baseline twice, the trunk (and a refinement round where the measured skew
asks for one), the bars, the guide checks, the cross-check, the full signoff
of the baseline and the trunk, and the picture. `make full-chip ARR=...
BASE=... RERUN=... TRUNK=...` runs one chip.

## Status

Figures name the run that made them, and the run records in runs/ give the
commands and commits. The first chip's final figures come from the trunk run
`trunk10-r1` (the trunk `trunk10` and its refinement round, engine of commit
d0d8423) against the stock runs `base8` and `rerun8`, on the placement with
the bump-fed grid, all with the flow of commit 0719d6b, whose last step (hold
repair on extracted parasitics) was run by hand on the routed databases as
`route.tcl` then ran it (runs/chip-first-grid.md). The earlier figures of
`trunk8` against `base7` are kept in runs/release-1.0.md.

The release run of commit f9aefdf, made from a clean checkout, reproduced the
placement, the bundle and `trunk10`'s engine build byte for byte, but its
trunk `trunk12` and refinement round `trunk12-r1` met 26 of 29 bars against
`base9` and `rerun9`: the round made the skew at func SS and in half worse
(runs/release-1.1.md). The engine of main after that commit hangs the clock
root's registers below the trunk's top buffer (runs/engine-lowtarget.md),
which lowered the common targets of both chips in the engine's model. It was
run routed on the second chip only (`trunk1`, runs/chip-second.md). The
first chip has not been routed with it, so `make full` at main, which builds
`trunk13` with it, has not been run.

| part | state | figures (run) |
|---|---|---|
| partitions | tile, coder and dmux hardened at full and reduced size at 750 ps, both corners, 65% utilization, routing and grid to M5 | full tile 25,815 cells, +21 ps setup at SS; coder 8,484 cells, +5.4 ps; dmux 8,079 cells, +0.5 ps (runs/tile.md, runs/coder.md, runs/dmux.md) |
| partition views | abstract; Liberty per corner with clock-tree-path arcs, earliest and latest clock-to-output arcs and derated check tables; latency tables 5 to 320 ps | runs/views.md; `tests/views/run.sh` 33 passed |
| chip period and bound | 750 ps, B = 22.5 ps, fixed before tuning | doc/chip.rst |
| first chip | placed: 368.7 x 223.6 um, 7 partitions (tiles 1 and 3 FN), fed from area bumps over an M8 and M9 mesh (doc/chip.rst); trunk built, refined once, repaired, routed, repaired again on extracted parasitics, measured and signed off beside the baseline | runs/chip-first-grid.md, runs/chip-first.md, runs/trunk-first.md, runs/signoff-first.md, doc/chip-first-placement.png, doc/chip-first-trunk.png |
| reduced chip | run end to end in CI: stock baseline and rerun, trunk, one refinement round, measurement, guide checks | CI rehearsal at commit 92a262d (runs/ci-time.md): skew 17.3 ps at most, 7 stages, 23 of 29 bars, guide checks failed |
| second chip | placed: 372.4 x 223.6 um, 8 partitions (none mirrored, lower coders raised in their slots), 8,138 top cells; stock baseline `base2` and trunk `trunk1` routed with 0 DRC violations and measured side by side: 22 of 29 bars (see the known issues) | runs/chip-second.md, doc/chip-second-placement.png, doc/chip-second-trunk.png (`make -C flow/trunk picture ARR=second RUN=trunk1`) |
| engine | main's engine (root's registers below the top buffer) builds the first chip's trunk in its model at 523.6 / 292.2 ps and the second's at 577.8 / 326.4 ps with every build check met (runs/engine-lowtarget.md); the engine before it built `trunk10` in 172.6 s on a shared machine with every build check met: 6 stages, common targets 547.4 ps (SS) and 308.9 ps (FF) in its model, register window 22.5 ps around the registers' mean; its refinement round took 11.5 s | runs/chip-first-grid.md, runs/trunk-first.md, runs/trunk-target.md, runs/engine-accuracy.md |
| Tcl package | export, apply, guide merge and check, measurement (its four sessions side by side) | `tests/tcl/run.sh` 25 passed |
| measurement | agrees with flat timing within 1.48 ps of spread on `trunk12-r1` (tolerance 2.25 ps, met in every mode, corner and view; largest port difference -3.86 ps), and its slack equals flat timing's; 2.69 ps on `trunk8` (missed); not run on `trunk10-r1` | runs/release-1.1.md, runs/crosscheck-first.md |
| full signoff | release run (runs/release-1.1.md): `base9` and `trunk12-r1` whole, each in its own folder; at the time of writing `trunk12-r1` passed equiv, placement, grid, electrical, slack 42 of 42, corners, crossings, rtl, constrained, sdc, power, coverage, bench, macros and IR drop, failed clocks on the same 3 register clock pins at TT (62.8 ps against 60 ps), with parasitics, exceptions, routing and LVS open on their pending rows; `base9` ended FAIL on slack (the stock tree's half mode, 37 of 42) and on record (its pending row `chip:record` has nothing under it on this database), 21 passed, drc open at 3 of 4 with routing, LVS, parasitics and exceptions; the drc deck and mutants of `trunk12-r1` were still running. Earlier: `trunk10-r1` after the post-route hold step left only the two pending V1.M2.EN.2 markers in the drc deck | runs/release-1.1.md, runs/chip-first-grid.md, runs/signoff-first.md, signoff/pending |
| planted faults | F01, F02 and F03 caught in the CI rehearsals at commits 92a262d and 214fc1c | runs/faults.md |
| user guide | doc/user_guide.rst, followed from a clean clone on the reduced chip at commit c3c317d | runs/user-guide.md |
| release 1.0 | made at commit 7f37bbf: `make full` from a clean checkout in 1:50:27 reproduced every README bar figure (29 of 29 met); it does not meet chip signoff (both databases fail static IR drop on VDD, 23.3% against 5% at the same point inside `u_tile2`), the guide check, the cross-check spread or the reduced chip's bars. Main after 7f37bbf feeds the chip from area bumps (the drop came from the partitions' power on an edge-fed grid), adds the post-route hold step and the engine reserves, and its first-chip figures above come from runs made step by step, not from a whole `make full` | runs/release-1.0.md |
| release run at f9aefdf | from a clean checkout: partitions, views, placement, bundle and `trunk10`'s engine build reproduced byte for byte, `base9` and `rerun9` byte-identical; `rerun9`'s router was killed for lack of memory and the steps left were run with `make full`'s own targets; `trunk12-r1` met 26 of 29 bars (skew 23.3 ps at func SS, 30.2 and 27.9 ps in half, trunk capacitance 284.9 fF, 17.9% less than 346.9 fF), its cross-check passed (1.48 ps spread) | runs/release-1.1.md |

### First chip, calamansi trunk against the stock tree

Both trees were taken through the same post-placement flow
(`flow/chip/finish.tcl`: hold repair in half, setup and hold repair in func,
hold on the divided clock again with one corner a session
(`flow/chip/corner_hold.tcl`), the repair again on global-route parasitics,
detailed routing and extraction in a session of their own
(`flow/chip/route.tcl`), then hold repair on the extracted parasitics with
incremental routing (`flow/chip/eco_hold.tcl`)) and measured in a fresh
process a mode and corner. `base8` and `rerun8` wrote byte-identical routed
databases, so the rerun noise is 0.0 ps and the timing bars allow no
difference. The last hold step of `base8` was killed for lack of memory, so
the stock figures below are `rerun8`'s after it. The bars are judged by
`tests/e2e/compare.py`: 29 of 29 met against `rerun8`, and 29 of 29 against
`base8` before its last step.

| bar | trunk `trunk10-r1` | stock `rerun8` | verdict |
|---|---|---|---|
| global skew, func SS / FF (ps) | 17.9 / 8.5 | 113.8 / 63.2 | met (bound 22.5) |
| global skew, half SS / FF (ps) | 11.4 / 14.9 | 527.5 / 291.9 | met |
| stage counts, func and half | 6 and 6 | 3 to 8, and 3 to 16 | met |
| trunk max-transition and max-capacitance violations | 0 | 0 | met |
| trunk capacitance at SS (fF) | 290.3, 16.4% less | 347.1 | met |
| leaf capacitance at SS (fF) | 1407.9 | 1842.8 | met |
| setup WNS / TNS func SS (ps) | +9.0 / 0.0 | +6.1 / 0.0 | met |
| hold WNS func SS / FF (ps) | +10.1 / +9.9 | +7.4 / +7.2 | met |
| setup WNS half SS (ps) | +9.0 | -339.2 | met |
| hold WNS half SS / FF (ps) | +10.1 / +9.9 | -23.0 / -41.6 | met |
| router DRC violations | 3 | 3 | met |
| engine run time | 172.6 s build, 11.5 s refinement, on a shared machine | | met (10 minutes) |

`trunk10` measured 24.4 ps of skew at half SS, the coders' divided branch
early, so one refinement round was made; it costs 45 fF of padding (`trunk10`
had 243.4 fF, 29.6% less than the stock tree). Before the post-route hold
step `trunk10-r1` missed hold at half SS (-28.4 against -18.8 ps, the path
from the divider flop to `phase_q`) and at func SS by 0.1 ps. A later run
with wider guides, `trunk9`, lost five bars and its guide rules were
withdrawn (runs/engine-guides.md). The top's registers are clocked at a mean
of 571.6 ps at SS (stock 473.8 ps), and the trunk's ports at 573.7 ps. On the earlier placement and views the
trunk put them at 697 ps, and the run `trunk6-r1` missed setup at SS by
37.7 ps; the common target came down with 6 stages in place of 8 and a top
buffer placed by the latest ports (runs/trunk-target.md). Every run is tabled
in runs/trunk-first.md. The picture of the first chip with its routed trunk
is doc/chip-first-trunk.png.

## Known issues

Missed targets, failing or ignored tests and parts not yet built, each with
its reason. Figures name their run.

| item | state | reason |
|---|---|---|
| guide check on the first chip | failed: 11 nets of `trunk12-r1` and 24 of `trunk10-r1` leave their guides and `ctr_net_3331` is 41.4% short (32 nets on `trunk8`, `ctr_net_3303` -19.3%, `ctr_leafnet_2236` -49.4%); both held nets held | the router takes the other trunk layer of the same direction or a short M3 piece for some runs, and `ctr_leafnet_2236` is a leaf net that the router joins within three gcells where the engine counts gcell steps. Wider guides near pins and at folds, bends and gcell edges held more nets when stored trees were routed again, but the whole run `trunk9` with them lost 5 bars (skew 39.3 ps, padding detours shortened), so they were withdrawn (runs/engine-guides.md) |
| guide checks on the reduced chip | failed on 28 nets in both the trunk and its refinement round in the CI rehearsal at 92a262d | as above |
| reduced chip's known-miss label | the suite is reported as its known miss whenever any step fails, so a new failing step (the stock rerun killed for lack of memory at 772bb81) is not told apart from the guide checks it names | tests/run_all.sh matches suites, not steps |
| reduced chip bars | 23 of 29 in the CI rehearsal at 92a262d: trunk capacitance 297.5 fF against the stock tree's 268.3 fF (10.9% more), func setup at SS -0.2 / -0.2 ps against +13.2 / 0.0 ps, setup WNS at FF in both modes (169.4 against 178.8 ps) and func hold at FF (+1.6 against +7.3 ps) | the reduced chip's trunk doubled its wire (198.8 against about 100 fF earlier) with the lowest-target build and the register balancing, and its build failed two of its own checks (`u_div/CLK` 42.6 ps against the 39.0 ps held at typical, and one guide without a free track); the top's registers stand at a mean of 583.3 ps at SS against the stock tree's 466.5 ps, which costs the input paths setup as on the first chip before. An engine change that chose among four settled trunks modelled 221.8 fF but measured 314.2 fF when routed (21 of 29 bars) and was withdrawn: the engine's capacitance on the reduced chip's padded nets misses the routed figure by up to 40% (runs/trunk-target.md) |
| measured register window | -30.8 / +15.9 ps around the mean at SS and -19.3 / +23.6 ps at FF on `trunk10-r1` (late view; `trunk8`: -37.5 / +28.3 and -28.0 / +20.8 ps), against the 22.5 ps the engine builds | the engine's error on register arrivals is not uniform and refinement corrects ports only; design review T2 |
| third design review | eight faults (T1 to T8 in doc/design_review.rst), every fix open in the engine; a branch that fixes T1, T3, T4 and T8 in the specification and the engine was run on the first chip as `trunk11` and measured 23 of 29 bars (setup at func SS -25.9 ps, hold at func FF -17.7 ps, trunk capacitance only 2.7% less than the stock tree; the registers' mean rose to 606.5 ps at SS, and its own offset check failed at FF by -38.8 ps against 16.5 ps), so it was not merged (runs/chip-first-grid.md) | the registers' mean has no limit against the common target (60.3 ps before it in the model on `trunk8`, 41 ps measured before the ports), the engine centres its window on every register where signoff checks the port-path registers against its own reference, eco has no register-window rule, own-branch and held-target certificates do not prove unreachability, and sizing up the latest paths can use the eco reserve |
| cross-check against flat timing | spread of port differences 2.69 ps against the tolerance of 2.25 ps (func and half, SS, early view, `trunk8`) | the partitions' latency tables read 3 to 4.6 ps above flat timing in the early view, unevenly between masters, and the views' clock pin loads give the trunk a smaller port slew (51.8 against 57.7 ps at `u_tile0/clk`); flat setup at func SS reads -31.4 ps against +3.8 ps, as input budgets in flat timing count from a mean that includes the partitions' registers (runs/views.md) |
| partition views against flat timing | hold through partition outputs up to 4.6 ps optimistic at SS and 2.2 ps at FF; setup through a heavily loaded output up to 7.0 ps (`trunk6-r1`) | what write_timing_model's arcs leave out (runs/views.md, doc/views.rst); in half, hold from `clk` registers into the coders is paired 750 ps earlier through the views than flat, cause not found |
| engine model error | ports timed early by +32.4 ps at SS and +25.9 ps at FF on average in `trunk8` (spread 4.1 to 7.7 ps, inside the 7.9 ps budget) | coupling to nets routed after the trunk, up to 9 fF on one net; the per-layer capacitance factors (1.52, 1.31, 1.03, 1.08 on M4 to M7) are fitted on the first chip's routed clock nets; the coders' mux output slew reads 31.4 ps in the timer against 23.0 ps in the engine (runs/engine-accuracy.md) |
| divider clock-pin slew | the engine holds register clock pins on trunk nets to 0.65 of the 60 ps typical limit; signoff reads 57.0 ps at worst on `trunk8`'s registers at TT | its wire estimate of that net read 25% light on `trunk6-r1` (86.1 ps measured at TT against 58.7 ps modelled); the margin rests on one net |
| engine tests marked `known miss` | refine stop, eco (no reserve kept), the two old stage-retry cases (their case closes at the first stage count), the one-retry case (no attempt closes it: 11.98, 9.15 and 9.83 ps against 9.00), the lone far register cluster (-10.10 ps from the target at SS), the register cluster nearest the root (+6.13 to +6.89 ps at FF), the review's port proved unreachable although padding reaches it (T6), an eco rise smaller than the reserve, refine's report inside the stop without its reserve, and eco with registers taken out (exit 2) | see the `#[ignore]` reason of each |
| engine threads | `--threads` is read and checked, not used | the engine runs on one thread apart from two settling variants |
| refinement with nothing to change | `make refine` replays an empty change list through repair and routing | the target does not look at the change list first |
| stock baseline's func hold at FF | met on the bump-fed placement: +1.2 ps on `base8`, +7.2 ps on `rerun8` after the post-route hold step (-20.3 ps on `base7`) | the pixel input stage that the stock tree clocked 108 ps late at FF on `base7` (runs/baseline-hold.md) |
| half repair after global routing | the two-corner half repair still misreads `clk_half` paths at FF; the post-route hold step repairs both modes in one two-corner session too, so at FF it may add buffers on `clk_half` paths that need none | with both corners loaded the divided clock takes the slow corner's delay up to the divider; the divider's hold path that the global-route estimate read 84 ps too well (`trunk10-r1`, u_div to phase_q) is closed only by the post-route step (runs/baseline-hold.md, runs/chip-first-grid.md) |
| stock post-route hold step | met on `base9` and `rerun9` (byte-identical after it); `base8`'s was killed by the kernel for lack of memory | the routing session used to stay open beside the hold step (about 23 GB a run); it now ends first (runs/ci-time.md) |
| refinement rounds | `trunk1-r1` on the second chip widened half-mode skew to 41.7 ps and lost setup; `trunk12-r1` at f9aefdf measured 23.3 ps at func SS and 30.2 / 27.9 ps in half, against 10.5 and 26.1 / 20.6 ps before the round; 26 of 29 bars | the round modelled 10.3 ps at func SS; the same engine's round on the same build (`trunk10-r1`) closed every scenario. The cause was not examined (runs/release-1.1.md) |
| first chip with the engine of main | not routed: the engine that hangs the root's registers below the top buffer was run through the chip flow on the second chip only; `make full` at main builds the first chip's `trunk13` with it and was not run | the change came at the end of this work; its model figures on the first chip are 523.6 / 292.2 ps targets with every build check met (runs/engine-lowtarget.md) |
| clock-pin slew at TT | 62.8 ps on 3 of 1,750 register clock pins in `trunk10-r1` after the post-route hold step (flops beside the statistics memory on leaf net `ctr_leafnet_2037`, worst `gen_coder[0].u_stage_in.skid_data[18]`), against 60 ps; two engine changes were tried and not taken (runs/engine-leaf-slew.md) | the memory's 25 fF clock pin shares a leaf with 21 flops and its current runs through their part of the spanning tree (1,862 ohm of wire), which the engine models at 42.0 ps. A leaf of its own for the memory raised the common target by 26.0 ps at SS, since the register tree's last merge moved and lengthened the root net from 193 to 308 um; sizing that one leaf up failed the build's own divider-pin check (85.9 ps). The engine's settled targets move by 20 ps or more with one leaf, which is listed as its own weakness |
| second chip | `trunk1` (engine of main) met 22 of 29 bars against `base2`: skew 27.2 / 23.5 ps at func SS / FF and 25.5 ps at half SS against 22.5, setup TNS at func SS -370.3 against -238.0 ps, setup WNS at FF 123.1 against 126.3 ps in both modes, trunk capacitance 10.0% less (307.4 against 341.6 fF); its refinement round `trunk1-r1` made it worse (21 of 29: skew 41.7 ps at half SS, setup -44.6 / -848.9 ps at func SS, trunk capacitance 9.0% more than the stock tree's); rerun, signoff, guide check and cross-check not run (runs/chip-second.md) | the engine's model misses the routed arrivals by more than its 9.0 ps aim on this floorplan, and its tops' registers stand 154 ps later than the stock tree's (658.2 against 504.4 ps mean at SS), which costs the paths from the top's registers into the partitions setup; the trunk carries 209.4 fF of wire against the stock tree's 160.7 fF |
| netlist drop (eco) on the first chip | not run | second release; the engine's `eco` is built and its command test passes, the eco test of the independent suite is a known miss |
| signoff of the first chip | not signed off: `trunk12-r1` and `trunk10-r1` fail clocks (register clock-pin slew at TT, 62.8 ps on 3 pins against 60 ps) and have routing, LVS, parasitics and exceptions open; `base9` fails slack in the half mode (runs/release-1.1.md) | every open item has its reason in signoff/pending |
| signoff's own faults | held-net parasitics, the half.sdc:18-19 path match and the partitions' L taps are `tool:` rows in signoff/pending | stand-ins: `make -C flow/trunk check-trunk`, `make -C flow/chip exceptions`, `make -C flow/chip wells` |
| typical corner | signoff reads the partitions' slow views at TT, so its sdc check asks them and `u_stats` for the 10% derate of typical-only views | the partitions have no TT views, and flow/chip/func.sdc gives the statistics memory no 10% derate; changing it reruns every chip run |
| chip mutants | not run | Yosys cannot read the `$error` in the memory model, an input of every partition's stamp |
| repair after global routing | OpenROAD crashed (signal 11) three times in it on the reduced chip with two earlier engine versions | seen on trees with repeaters near the root (runs/engine-guides.md); the cause in OpenROAD is not known |
| mirrored registers | 429 registers are placed mirrored and the legalizer after hold repair flips them back, moving their clock pins | the engine guides both pin positions (runs/engine-guides.md) |
| half-mode repair | the half mode is laid over func in one session (`flow/chip/finish.tcl`), checked by a round trip that must leave func's figures unchanged | the installed OpenROAD's multi-mode scenes gave ideal launch clocks in func when tried, and crashed with signal 6 in a later try |
| layer figures | `flow/chip/layer_rc.tcl` holds the first chip's rc.json figures for M4 to M7 | a lone extracted wire scaled by 1.3; they were not derived again for another chip |
| CI time | 4,066 s for the CI run of main at commit 3e20219, which passed (1,839 s at d0d8423, before the post-route hold step); per-suite times were not kept. The hold step now starts after the routing session has ended, which halves each routed run's peak memory; no rehearsal was made after it (runs/ci-time.md) | a clean checkout rebuilds the partitions and their views (536 s idle) and the placement (137 s) before the routed runs, and each of the reduced chip's four routed runs now adds an incremental detailed route; twenty minutes needs the partitions' builds kept between CI runs |
| cell counts | tile 25,815, coder 8,484, dmux 8,079 after synthesis against estimates of 18,000, 12,000 and 10,000; the first chip holds about 141,000 leaf cells in flat timing against 106,000 | estimates; nothing was padded or cut |
| partition clock margin | dmux +0.5 ps, coder +5.4 ps setup at SS | the period is at the partitions' limit, as asked |
| LVS | signoff's lvs compares the GDS with the database (wires, cells, opens, shorts, wells) | the kit has no LVS deck; `make lvs` of the flow fails as installed |
| held nets | `phase_en` and `rst_coder_sync_n` carry no parasitics in signoff | they are special wires, which the extractor skips |
| RC calibration | lone sample wires; wide wires extract with the default width's resistance | ASAP7's extraction rules hold one resistance entry a layer |
