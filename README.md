# calamansi-cts

calamansi-cts builds the top-level clock trunk of a chip made of hardened
partitions on ASAP7. It holds every partition's clock arrival, the
partition's own internal latency included, inside 3% of the period at the
slow and fast corners in every clock mode, with the same number of stages on
every path, and it uses less wire than the stock tree builder on the same
placement.

A Tcl package inside OpenROAD exports the placed top as a bundle. The Rust
engine `calamansi-cts` builds the trunk from the bundle and writes a change
list and a tree file. The Tcl package replays the change list into the
database, and the stock post-placement flow then repairs, routes the trunk on
the engine's guides, extracts and measures. `calamansi-cts refine` corrects a
built trunk against measured arrivals, and `calamansi-cts eco` carries a
trunk over a netlist drop while keeping the branches that the drop did not
change.

| document | content |
|---|---|
| doc/spec.rst | the specification: bundle, change list, tree file, reports, checks |
| doc/user_guide.rst | how to run the tool on a chip and what to do when it stops |
| doc/chip.rst | the test chip: partitions, arrangements, period, netlist drop |
| doc/engine.rst, doc/tcl.rst | the engine's library and the Tcl package's commands |
| doc/design_review.rst | the design reviews, one row each with its test or run |
| runs/ | records of the runs that decided something, with their figures |

## Layout

| path | content |
|---|---|
| engine/ | the Rust crate and its tests |
| tcl/ | the `calamansi` Tcl package: export, apply, guides, measure |
| rtl/, tb/ | the test chip (tile, coder, dmux, chip top) and its benches |
| flow/ | partition flows, views, chip placement and baseline, trunk flow |
| signoff/, designs/ | signoff configurations and design files of the partitions and the chips |
| tests/ | test driver, cases, constraint check, planted faults, end-to-end runs |
| runs/ | figures and records of runs |

## Test

    make test

runs the suites of tests/suites.txt side by side within `TEST_CORES` (every
core by default): the engine's unit and integration tests, the smoke benches,
the Tcl package's tests, the reduced chip end to end (partitions and views,
placement, the stock baseline and its rerun, the trunk and one refinement
round, measurement, guide checks, bars), the views' and constraints' checks,
the chip top's reset-domain check, the flow's stamps, the runner's own rules,
the bars' failing steps, the survival comparison on the mini top and the
planted faults. Each suite
prints its outcome and time, and the run ends with `suites: N passed, N
failed`. Suites in tests/known_misses.txt are reported as known misses
(`SUITE:STEP,STEP` covers only those steps). CI calls `make test` through
`.ci/run`, which installs what it needs.

## Full-size runs

    make full

rebuilds every full-size result from committed files under the run names
below: the partitions, their views and their signoff, then each chip's
placement, the stock baseline twice, the trunk (with a refinement round where
the measured skew asks for one), the bars, the guide check, the cross-check
against flat timing, the whole signoff of the baseline and the trunk, and the
picture, and between the two chips the netlist drop of the first chip (`make
full-drop`, doc/chip.rst). `make full-first` runs the first chip alone, `make full-chip ARR=...
BASE=... RERUN=... TRUNK_NAME=...` one chip. Stages are redone when the
content of their inputs changes.

## Status

Figures name their run; the run records in runs/ give the commands and
commits.

The test chip's RTL was mended at 64b1039 and 0a3ebdf (runs/chip-reset-mends.md):
a coder sends a frame only once it is closed, a core reset drops the frames
that a coder holds, and neither reset pin reaches the other domain through
logic. The coder's output buffer now keeps two words a row in a 128x64
memory, and a frame that closes with more than 32 bits waiting no longer
stops the packer, so the coder takes a pixel word every cycle in any stream
of frames whose codes fit one coded word a cycle; the hold repairs of the
chip flow keep 15 ps of setup before routing and a 15 ps hold margin after
it (runs/chip-first-pairs.md). Rows marked *new layout* come from that RTL
and flow, laid out on 2026-12-25 and 26 with the build folder of the
previous layout: the coder hardened again at 7ec4c48 and the drop's coder at
c7e5708 (the tile and the dmux, whose RTL and flows did not change, kept),
the coders' views written again, and the first chip's placement, `base12`,
`rerun12` and `trunk21` at 9e6386d; the commits after it change the reduced
chip's geometry, the records and the documents. Rows marked *rate layout* come from the RTL and flow
of the last round (runs/chip-first-rate.md: `base11`, `rerun11`, `trunk20`),
*mended layout* from the RTL of 0a3ebdf (runs/chip-first-mended.md,
runs/drop-mended.md) and *previous layout* from the RTL of 28ac02b
(partitions, views and the first chip at a37f912, the netlist drop and
`trunk18` at 48335f3, the second chip's `base3`, `rerun3` and `trunk4`, the
drop's `trunk1` and the checks of `trunk18` at 314fac3, the drop's `eco2` at
be67827). The dropped chip and the second chip were not laid out on the new
RTL. `make full` names the first chip's runs `base12`, `rerun12` and
`trunk21`, the drop's `base2`, `rerun2`, `eco3` and `trunk2`, and the second
chip's next runs `base4`, `rerun4` and `trunk5`.
No ECO or metal patch of an earlier layout stands outside the flow, so none
is kept aside.

| part | state | figures (run) |
|---|---|---|
| test chip RTL (new layout) | coder bench 21 scenarios at both widths and versions (84 runs), the nine new rate streams among them (at `LANES=4` every one failed on the RTL before the word-pair buffer, e.g. 598 cycles for 320 words at `cfg_k` 4 and 637 for 340 words in frames that close with 68 bits); rate probe one word a cycle in every listed stream, both versions; chip bench 8 tests in both modes on every arrangement, seeds 1 and 2, 192 runs passed; the top's reset-domain check 0 crossings on every design file; the dmux's idle-input mutants proved unchanged (`tests/mutants`) | runs/chip-first-pairs.md, runs/chip-first-rate.md, runs/chip-mutants.md, runs/rdc-check.md |
| partitions (new layout) | coder hardened again at 750 ps with the word-pair output memory, both corners, 65% utilization (die 57.618 um square), whole signoff PASS with 26 checks, setup +0.9 ps and hold +19.9 ps; tile and dmux as on the mended layout (PASS, 26 checks each, 0.30% and 0.99% static drop), their views kept | coder 10,128 cells after synthesis, tile 25,815, dmux 8,079 (runs/chip-first-pairs.md, runs/chip-first-mended.md) |
| partition views | abstract, Liberty per corner in a session of its own with clock-tree-path arcs, latency tables | runs/views.md |
| first chip, `trunk21` (new layout, what `make full-first` builds) | 28 of 29 bars against `base12` with `rerun12` byte-identical: setup WNS at func FF missed (138.4 against 148.6 ps); setup WNS at func SS +5.3 ps (stock -14.0 ps), hold WNS at func SS +24.9 ps (stock +16.9 ps), at func FF +7.8 ps (stock -29.7 ps); skew 19.9 ps at most; trunk capacitance 257.1 fF, 23.4% below the stock tree's 335.7 fF; engine 70.9 s; router DRC 0; guide check failed (10 nets); cross-check against flat timing PASS (spread 1.90 ps at most against 2.25 ps; flat setup +0.52 ps and hold +21.4 ps at func SS); whole signoff OPEN, 23 passed and nothing failed, with drc, LVS, parasitics and exceptions on their pending rows: slack passed (setup +5.2 ps, hold +7.8 ps), clocks passed (port skew 20.0 ps), mutants 26 of 30 and 18 of 20, static drop 2.67% (the routing check passed once the pending row of the first chip's Rect_Only markers, under which nothing failed any more, was removed); stock `base12` FAIL on slack (setup -14.0 ps at func SS, -459.9 ps at half SS, hold -29.7 ps at func FF) and clocks (port skew 58.3 ps against 37.5 ps) | runs/chip-first-pairs.md, doc/chip-first-trunk.png |
| first chip, `trunk20` (rate layout) | 28 of 29 bars against `base11` with `rerun11` byte-identical: hold WNS at func SS missed (11.3 against 13.3 ps); skew 13.6 ps at most; trunk capacitance 233.8 fF, 33.0% below the stock tree's 349.0 fF; engine 68.9 s; setup WNS at func SS -11.2 ps on one endpoint (stock -29.1 ps on 51); cross-check against flat timing PASS (spread 1.79 ps at most against 2.25 ps); guide check failed (9 lines); whole signoff FAIL, 21 passed, failed slack alone (setup -11.2 ps at func SS and -11.7 ps at half SS, one endpoint, `u_stage_pins.m_data[27]`), clocks passed (port skew 20.7 ps), mutants 27 of 30 and 18 of 20, static drop 2.67%, drc, routing, LVS, parasitics and exceptions open on their pending rows; stock `base11` FAIL, 20 passed, failed slack (setup -29.1 ps at func SS, -375.3 ps at half SS, hold -24.0 ps at func FF) and clocks (port skew 57.1 ps against 37.5 ps), mutants 27 of 30 and 18 of 20, static drop 2.67%, drc, routing, LVS, parasitics and exceptions open on their pending rows | runs/chip-first-rate.md, doc/chip-first-trunk.png |
| first chip, `trunk19` (mended layout) | 29 of 29 bars against `base10` with `rerun10` byte-identical; skew 12.5 ps at most; trunk capacitance 243.0 fF, 28.6% below the stock tree's 340.3 fF; engine 85.3 s; setup WNS at func SS -9.2 ps (stock -81.9 ps); cross-check against flat timing FAIL (spread 2.33 ps against 2.25 ps); guide check failed (11 lines); whole signoff FAIL, 20 passed, failed slack (setup -9.2 ps at SS) and mutants (24 of 30 caught), drc, routing, LVS, parasitics and exceptions open on their pending rows, clocks passed; stock `base10` FAIL on slack, clocks (port skew 51.5 ps) and mutants | runs/chip-first-mended.md |
| first chip, `trunk15` (previous layout, release 1.3's engine, rebuilt) | 27 of 29 bars against `base9` with `rerun9` byte-identical; skew 13.7 ps at most; trunk capacitance 249.3 fF, 28.1% below the stock tree's 346.9 fF; cross-check against flat timing PASS (spread 2.17 ps against 2.25 ps); guide check failed (17 nets); whole signoff OPEN with nothing failed | rebuild at a37f912, runs/release-1.3.md, |
| first chip, `trunk18` (previous layout, main's engine) | 28 of 29 bars against `base9` / `rerun9`: setup WNS at func SS missed (+4.3 against +7.3 ps), hold WNS at FF met (+8.5 against +8.2 ps); skew 14.9 ps at most; trunk capacitance 266.7 fF, 23.1% below stock; engine 84 s; cross-check against flat timing PASS (spread 2.23 ps against 2.25 ps); whole signoff OPEN, 22 passed, nothing failed; guide check failed (15 nets) | runs/engine-main.md (main at 48335f3, checks at 314fac3) |
| netlist drop, `eco3` (mended layout, eco of main replaying `trunk19`) | eco in 50.4 s, targets moved +0.5 / 0.0 ps at FF / SS, no unchanged trunk or register branch touched; 29 of 29 bars against the drop's own `base2` / `rerun2` (byte-identical); skew 9.7 ps at most; trunk capacitance 248.3 fF, 29.5% below the stock tree's 352.1 fF; setup WNS at func SS -34.1 ps (stock -52.5 ps); survival PASS (1,905 unchanged nodes, none changed); guide check failed (11 nets); cross-check and whole signoff not finished | runs/drop-mended.md |
| netlist drop, `trunk2` (mended layout, full build on the dropped chip) | engine 53.3 s; routed skew 29.9 ps at func SS, over the bound; its refinement round did not finish in the session, so it has no bars | runs/drop-mended.md |
| netlist drop of the first chip (previous layout) | dmux (pop stage, 16-word output queue, clock port 33.1 um along its edge) and coder (deeper head and tag queues) hardened again at the first footprint, each PASS in its own whole signoff; late mean latency at SS +12.9 ps (dmux) and +15.0 ps (coder); frozen placement checked equal (14,508 instances, 0 differences) | runs/drop.md, runs/drop-flow.md |
| netlist drop, `eco2` (previous layout, eco of a46cc36, replaying `trunk18`) | eco in 58 s held the release's measured common arrival and moved the targets +0.1 / +2.3 ps at SS / FF, touching no unchanged trunk branch; 25 of 29 bars against the drop's own `base1` / `rerun1` (byte-identical): setup WNS at FF in both modes (+147.3 against +149.0 ps), hold WNS at func FF (+8.1 against +8.7) and at func SS (+10.9 against +30.0) missed; skew 12.0 ps at most; trunk capacitance 273.7 fF, 24.7% below the stock tree's 363.5 fF; survival FAIL on four register-tree nodes that eco moved with the targets; cross-check FAIL (spread 3.19 ps); guide check failed (12 nets) | runs/drop.md, runs/engine-eco-targets.md |
| netlist drop, `eco1` (previous layout, eco of 48335f3, replaying `trunk15`; doc/chip-drop-trunk.png) | 28 of 29 bars: hold WNS at func FF missed (+6.6 against +8.7 ps); skew 22.2 ps at most; trunk capacitance 262.0 fF, 27.9% below stock; eco moved the common targets 34.5 / 23.1 ps; survival PASS (1,880 unchanged nodes, 2 changed, both justified by the moved targets); whole signoff FAIL on mutants alone; cross-check FAIL (spread 3.77 ps) | runs/drop.md |
| netlist drop, `trunk1` (previous layout, full build on the dropped chip) | 27 of 29 bars: hold WNS at func FF (+5.4 against +8.7 ps) and func SS (+25.9 against +30.0) missed; skew 18.5 ps at most; trunk capacitance 250.4 fF, 31.1% below stock; cross-check FAIL (spread 3.87 ps) | runs/drop.md |
| second chip, `trunk4` (previous layout, main's engine) | stock `base3` and `rerun3` rebuilt byte-identical; 27 of 29 bars: setup WNS at FF missed in both modes (+118.8 against +126.3 ps; `trunk3` +111.0), setup at func SS -8.9 against the stock -26.7 ps; skew 12.7 ps at most; trunk capacitance 261.9 fF, 23.3% below the stock tree's 341.6 fF; cross-check against flat timing PASS (spread 2.12 ps); whole signoff OPEN, 23 passed, nothing failed (stock `base3` FAIL on slack and port skew); guide check failed (14 lines, `clk_in` among them) | runs/chip-second.md (main at 314fac3), doc/chip-second-trunk.png |
| engine run time | build on one thread: first chip 85.3 s on the mended layout (`trunk19`, beside two signoffs and a CI rehearsal) and 84 s before, second chip 145 s with main's engine at 48335f3, on a machine loaded 11 to 15 on 15 cores (ten-minute limit met); the change that timed only the nets a trial moves took the second chip from 900 s to 192 s with the same outputs; refine 26 s, eco 58 s on the drop (`eco2`, 76 s alone in runs/engine-eco-targets.md); the second chip's build took 506.9 s inside `make full-trunk` beside two routed runs, two signoffs and a CI rehearsal | runs/engine-runtime.md, runs/engine-eco.md |
| reduced chip (CI) | two tiles (both FN), two coders and the dmux on 186.2 x 155.0 um (word-pair RTL): stock baseline and rerun (byte-identical, routed on 3 threads), trunk, one refinement round, measurement, guide checks; 24 of 29 bars in the clean-clone rehearsals at 43e0224 and f26e0e8 (misses in the known issues), skew 15.7 ps at most, trunk capacitance 192.4 fF, 20.9% below the stock tree's 243.3 fF, guide checks failed; in the clean-clone rehearsal at f26e0e8 17 suites passed and 3 failed as listed, in 3,237 s beside the first chip's two whole signoffs, with the same bars as at 43e0224 | runs/chip-reduced.md |
| engine tests | 198 pass, 16 listed as known misses (`cargo test --release` at a46cc36) | `#[ignore]` reasons |
| survival comparison | `make -C flow/trunk survival` on the mini top: a delta that keeps the unchanged branches passes, one that touches one fails | runs/survival-mini.md |
| planted faults | F01, F02 and F03 caught in CI | runs/faults.md |

## Known issues

One row per open item, with its best figure and cause. The detail is in the
run record named.

| item | state | reason (record) |
|---|---|---|
| first chip: setup WNS bar at func FF | `trunk21` (new layout) 138.4 ps against the stock `base12`'s 148.6 ps, the one bar of 29 missed; no attempt was made on it; `trunk20` (rate layout) met it and missed setup at func SS (-11.2 ps on `out_ready` to `u_stage_pins.m_data[27]`), which `trunk21` meets at +5.3 ps | both worst paths run from the core reset synchronizer `core_sync[1]` to the output `stat_ready`, whose budget counts from the mean-arrival register; the data paths are equal, and the trunk clocks `core_sync[1]` 20.9 ps after its reference register where the stock tree clocks it 12.9 ps after its own (runs/chip-first-pairs.md) |
| guide checks | failed on `trunk21` (10 nets off their guides), `trunk20` (9 lines, eight nets off their guides and `ctr_net_3411` 11.4% short), `trunk19` (11 lines), `trunk18` (15 nets), `trunk15` (17), `eco1` (13), `trunk1` (13), `trunk4` (14 lines, the root net `clk_in` among them) and the reduced chip (six nets each on the trunk and its refinement round) | the router takes the other trunk layer of the same direction or short M3 pieces on some runs (`clk_in` on `trunk4` runs 57.0 of its 113 um rise on M5 in place of the guided M7); taking the track between VDD and VSS straps out of the engine's grid cut the misses to 9 but broke the register offset, so it was not merged (runs/engine-guides.md, runs/chip-second.md) |
| second chip | `trunk4` misses setup WNS at FF in both modes (+118.8 against +126.3 ps; `trunk3` +111.0); measured register window -35.6 / +39.4 ps at func SS, over signoff's 30 ps; two engines' trunks missed it | the trunk's registers stand at the partitions' latency, and 44.7 / 36.1 ps later than the engine's model at SS / FF; the model lacked the pin access and via stacks of every clock net, which a measured change re-times to +24.1 / +16.4 ps there and about 2 ps on the first chip, not yet in main's engine because it changes every trunk and none of its builds was routed; the rest is coupling between the engine's own parent and child nets (runs/engine-register-model.md, runs/chip-second.md) |
| netlist drop: eco's bars | `eco2` meets 25 of 29: setup WNS at FF in both modes (+147.3 against +149.0 ps) and hold WNS at func FF (+8.1 against +8.7) and func SS (+10.9 against +30.0); `eco1` met 28 with targets moved 34.5 / 23.1 ps; two target rules tried | eco now holds the ports on target, and the registers follow the model's offset of +15.2 / -22.0 ps at SS / FF, which is what the stock tree's registers (523.9 / 308.1 ps) beat on those paths; the model's register error is the open T2 (runs/drop.md, runs/engine-register-model.md) |
| netlist drop: survival of `eco2` | FAIL: 4 of 1,882 unchanged nodes changed unjustified, all register-tree nodes that eco moved with the targets | the comparison recomputes ports only and cannot justify a register-tree change (design review D7 against the survival rule) (runs/drop.md) |
| netlist drop: eco's open review rows | D3 (measured terms) and D7 (registers follow the targets, offset check able to fail) are met by engine tests (runs/engine-eco-targets.md); D8 (a moved stage beside a register leaf) is open; the tree file does not list the nodes eco changed, so a refinement round after eco cannot be limited to them | in doc/design_review.rst with the test each needs |
| netlist drop: the port move | the dmux's clock port moved 33.1 um along its 50.9 um edge; the last private stage is re-placed only because eco always moves a moved port's stage, since no place on that edge is beyond the stage's reach (271 um) | the plan asks for a move that forces the stage; that cannot be met on this footprint (runs/drop.md) |
| netlist drop: early view | the dmux's early-view rise at SS is 8.8 to 11.0 ps over its table (9.9 ps at its port slew), under the 10 ps that the drop asks for; the late view rises 12.9 ps | the new pop stage and deeper queue move the late register arrivals more than the early ones (runs/drop.md) |
| the drop and the second chip on the new RTL | the drop's coder takes the same mends (word-pair output memory, pending last word, ring head queue) and meets 750 ps at the first version's new die: whole signoff PASS with 26 checks, setup +7.1 ps, hold +16.2 ps (12,537 cells); the dmux-drop signoff is OPEN on the static drop share (1.58% on VSS against 1%); the dropped chip (`base2`, `rerun2`, `eco3`, `trunk2` on the mended RTL, with the coder at 54.594 um) and the second chip (previous layout) were not laid out on the new RTL, so their rows give the earlier layouts' figures, and `trunk2`'s refinement round, the drop's cross-checks and whole signoffs were not run | time; the dmux's drop is not traced (runs/chip-first-pairs.md, runs/drop-mended.md) |
| netlist drop: not run | a refinement round after eco (neither eco run measured skew over 0.9 B), the whole signoff of `trunk1` and `eco2`, and `make full-drop` with its checks from a clean checkout | time |
| netlist drop: whole signoff | `eco1` FAIL on mutants alone (24 of 30 caught, 85% needed), drc, routing, LVS, parasitics and exceptions open on the first chip's items; `base1` FAIL on mutants and slack (the stock tree's half mode as on `base9`, and func SS setup -12.5 ps) | three survivors in rtl/dmux/dmux_input.sv that the first chip's run proved equivalent go untried, because the drop's netlist for that proof (40.38 MB) is over signoff's 40 MB limit (runs/drop.md) |
| first chip: cross-check | `trunk21` (new layout) PASS, spread of port differences 1.90 ps at most (func FF late) against 2.25 ps, largest port difference -2.22 ps; flat timing gives setup +0.52 ps and hold +21.4 ps at func SS where signoff gives +5.26 and +24.85 ps; `trunk20` (rate layout) PASS at 1.79 ps with flat hold -11.5 ps at func SS | the spread is under the tolerance; the flat figures differ where the input and output budgets count from the register nearest the mean arrival, which flat timing picks among the partitions' registers too (runs/chip-first-pairs.md, runs/chip-first-rate.md) |
| netlist drop: cross-check | fails on `eco1` (spread 3.77 ps) and `trunk1` (3.87 ps) against 2.25 ps; flat skew inside the bound on both | the dmux's moved port lengthens its internal port net, whose slew the latency table (ideal ramp at the port) degrades 9.5 ps more than flat timing does, so the table puts `u_dmux` about 3.5 ps late at SS (runs/drop.md) |
| whole signoff | `trunk21` (new layout) OPEN, nothing failed, with drc, LVS, parasitics and exceptions on their pending rows, as `trunk18` on the previous layout; stock `base12` FAIL on slack and clocks; `trunk20` (rate layout) FAIL on slack alone and `base11` on slack and clocks; `trunk19` (mended layout) FAIL on slack and mutants; `trunk15` as in release 1.3; the drop's rows are listed above | held nets carry no parasitics in signoff, the half.sdc path match and the partitions' L taps are `tool:` rows in signoff/pending; LVS from LEF views (runs/chip-first-pairs.md, runs/chip-first-rate.md, runs/engine-main.md) |
| signoff's mutants | met on the new layout: 26 of 30 caught (86.7%, 85% needed) and control logic 18 of 20 in the whole signoffs of `trunk21` and `base12`; 27 of 30 on the rate layout; the drop's sources 26 of 30 and 18 of 20 at ea64c7d (24 of 30 on `eco1`) | three survivors of the main draw sit in the dmux's inputs 2 and 3, which the first chip ties idle, and tests/mutants/run.sh proves each one changes nothing while the input is tied idle; the fourth (`read_wanted` stuck at 1 in the word-pair buffer's write decision) only delays a pair's write until the next word or its direct move, and no bench scenario measures that latency; the two control survivors (the statistics memory's write enable stuck at 1, a chip stage's `!out_free` stuck at 1) are not answered (runs/chip-mutants.md, runs/chip-first-pairs.md) |
| CI time | 3,237 s in the clean-clone rehearsal at f26e0e8 beside the first chip's two whole signoffs, 2,469 s at ccf484c beside the first chip's signoffs and the drop coder's hardening, 3,902 s at dcea256 beside the first chip's stock routes, 2,652 s at e511b20, 2,004 s in CI at 28ac02b, 2,630 s at 314fac3, 2,222 s in a clean-clone rehearsal of the two-tile reduced chip at 245e4c5 and 3,325 s at f47091b on a machine shared with full-size routes and signoffs, against about twenty minutes | the stock tree's rules double the spacing on Pad too, which widens the detailed router's windows 2.25 times and doubles the stock routes; setting the rules above M7 back to the layers' own halved them with DRC at 0 and the trunk byte-identical, but it puts every full-size stock run out of date and needs the thread split between the chains changed, so it waits for the next release run (runs/ci-route.md); the post-route hold step routes the whole die again, and the partitions take 732 s from a clean clone (runs/ci-time.md) |
| reduced chip bars | 24 of 29 in the clean-clone rehearsal at 43e0224: setup WNS func FF 154.2 against 157.9 ps and half FF 154.4 against 157.8, setup WNS func SS -1.4 against 10.5 and its TNS -2.1 against 0.0, hold WNS half SS 40.6 against 41.5; 23 of 29 at dcea256 | not traced on this layout; at dcea256 the setup bars were the input path `out_ready` to `u_stage_pins.m_data`, whose 60-load net the stock run's setup repair split and the trunk run's did not, with the stock tree clocking those registers after its mean register and the trunk before it; a setup margin in the shared post-placement repair, which changes the baseline too, was not tried (runs/chip-reduced.md) |
| engine tests listed as known misses | 16, among them five proofs of unreachable ports that the engine's own model now reaches (their offsets are too small), eco on a tile with no reserve (R8), a rise smaller than the reserve on edges too short for a hairpin, the lone register cluster late at SS, the one-retry case (9.15 ps against 9.00 ps at best) | each `#[ignore]` gives its figure |
| measured register window | -21.9 / +19.4 ps at func SS and -15.1 / +25.0 ps at func FF on `trunk15`, 2.5 ps over the 22.5 ps the engine builds; -35.6 / +39.4 ps on the second chip's `trunk4` | the model's mean error is the missing pin access (design review T2, runs/engine-register-model.md); its per-register spread comes from coupling on single register-tree nets and stays over the 7.5 ps allowance after that change |
| partition views against flat timing | hold through partition outputs up to 4.6 ps optimistic at SS and 2.2 ps at FF | what write_timing_model's arcs leave out (runs/views.md) |
| detailed router crash | the router crashes at the end of detailed routing (signal 11 in `updateDbAccessPoints`) on some thread counts with the same inputs: the second chip's stock routes on 5 threads, and on the mended RTL the reduced chip's stock routes on 4 and 5; both are routed on 3, and the post-placement flow runs a crashed routing session again on one thread fewer | an OpenROAD fault that follows the thread count (runs/chip-second.md, runs/chip-reduced.md) |
| repair after global routing | OpenROAD crashed (signal 11) three times in it on the reduced chip with two earlier engines | cause in OpenROAD not known (runs/engine-guides.md) |
| half-mode repair | the half mode is laid over func in one session and checked by a round trip | OpenROAD's multi-mode scenes gave ideal launch clocks and later crashed (signal 6) |
| static drop shares | the top's limit is 4% and each partition's 1% of the 5% that signoff allows; the partitions' whole signoffs passed at 0.30% (tile, mended layout), 0.30% (coder, new layout) and 0.99% (dmux, mended layout); the drop's coder at 0.35%; the top measured 2.67% on `trunk21` and `base12` | the drops of the levels add, and signoff judges each level alone; the dmux stands 0.01 points under its share (runs/chip-first-pairs.md, runs/chip-first-mended.md, doc/chip.rst) |
| coder bench `stalled_output` | counts 17 and 27 one-word frames at `LANES=4` with seed 1, against fixed figures; seeds 1 to 12 give 15 to 17 and 27 to 29 | the count depends on the random pixels (runs/chip-first-pairs.md) |
| frames cut by a coder reset | covered only by the random `coder_reset` test of the chip bench, which keeps every frame at risk of the reset optional; no directed test | not written (runs/chip-reset-mends.md) |
| reset crossings in simulation | the benches run in Verilator, two-state, so they show the protocol at a reset but no metastability; the reset-domain check reads the partitions as black boxes | structural check of the top only (runs/rdc-check.md) |
| LVS | signoff's lvs compares the GDS with the database | the kit has no LVS deck; `make lvs` of the flow fails as installed |
| held nets | `phase_en` and `rst_coder_sync_n` carry no parasitics in signoff | special wires, which the extractor skips |
| cell counts | tile 25,815, coder 10,128, dmux 8,079 against estimates of 18,000, 12,000 and 10,000 | estimates; nothing was padded or cut |
| refinement with nothing to change | `make refine` replays an empty change list through repair and routing | the target does not read the change list first |
| `make -n` of `make full` | runs the lines of `full-trunk` that hold `$(MAKE)`, which write `final-run` | make runs a recipe line with `$(MAKE)` under -n |

## Earlier releases

| release | commit | outcome (record) |
|---|---|---|
| 1.0 | 7f37bbf | `make full` from a clean checkout in 1:50:27 reproduced 29 of 29 bars on the first chip; chip signoff failed static IR drop on the edge-fed grid of then (runs/release-1.0.md) |
| 1.1 run | f9aefdf | clean checkout; `trunk12-r1` 26 of 29 bars, cross-check passed at 1.48 ps; `rerun9`'s router killed for lack of memory (runs/release-1.1.md) |
| 1.2 runs | c4aaf36, 5cedbd8 | clean checkout; partitions PASS, `base9` / `rerun9` byte-identical, `trunk15` 27 of 29 (runs/release-1.2.md) |
| 1.3 | be97c52 | clean checkout, 3 h 1 min; `trunk15` 27 of 29, guide check 17 failures, cross-check passed (2.17 ps), signoff OPEN with nothing failed, `base9` FAIL on slack in half (runs/release-1.3.md) |

Release 2.0 (the second arrangement at every bar, the drop and a release run
of `make full` from a clean checkout) has not been made.
