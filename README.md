# calamansi-cts

calamansi-cts builds the top-level clock trunk of a chip made of hardened
partitions on ASAP7. A Tcl package inside OpenROAD exports the placed top as a
bundle, the Rust engine `calamansi-cts` builds a bounded-skew trunk from it at
the slow and fast corners in every clock mode, and the Tcl package replays the
engine's change list into the database before top-level routing. The
specification is doc/spec.rst, the test chip doc/chip.rst, the design review
doc/design_review.rst, the engine's library doc/engine.rst and the Tcl
package doc/tcl.rst.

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
chip end to end in three stages (partitions and their views, placement and
bundle, then the stock baseline and its rerun beside the trunk, one
refinement round, measurement and guide checks), the views' checks, the
constraint check, the reduced chip's bars and the planted faults. A suite
starts once the suites it needs have ended, and suites run side by side
within `TEST_CORES` (every core of the machine by default), the reduced chip
taking most of them. Each prints one line with its outcome and time when it
ends, and the run closes with `suites: N passed, N failed`. A suite that
needs a failed one is reported as failed without running. Suites listed in
tests/known_misses.txt are reported as known misses, and a listed suite that
passes is flagged. `tests/run_all.sh
NAME...` runs the named suites only, and `tests/e2e/run.sh` runs the reduced
chip alone on `E2E_CORES` cores. CI calls `make test` through `.ci/run`,
which installs what it needs.

`make full` rebuilds every full-size result from committed files: the full
partitions and their views, the first chip's placement, its stock baseline
twice, the trunk and its refinement rounds.

## Status

Figures below name the run that made them; the run records in runs/ give
the commands and commits.

| part | state | figures (run) |
|---|---|---|
| partitions | tile, coder and dmux hardened at full and reduced size at 750 ps, both corners, 65% utilization, routing and grid to M5 | full tile 25,815 cells, +21 ps setup at SS; coder 8,484 cells, +5.4 ps; dmux 8,079 cells, +0.5 ps (runs/tile.md, runs/coder.md, runs/dmux.md) |
| partition views | abstract, Liberty per corner with clock-tree-path arcs, latency tables 10 to 160 ps | runs/views.md; `tests/views/run.sh` 29 passed |
| chip period and bound | 750 ps, B = 22.5 ps, fixed before tuning | doc/chip.rst |
| first chip | placed: 368.7 x 223.6 um, 7 partitions (tiles 1 and 3 FN), 6,997 top cells | runs/chip-first.md, doc/chip-first-placement.png |
| reduced chip | placed and routed with the stock tree | runs/chip-reduced.md |
| second chip | not placed | runs/chip-second.md |
| engine | builds the first chip's trunk in 22.4 s at commit 254928e, every build check met, 7.25 ps worst spread against its 9 ps target | runs/trunk-first.md |
| Tcl package | export, apply, guide merge and check, measurement | `tests/tcl/run.sh` 16 passed |
| measurement | agrees with flat timing within 2.02 ps of spread on the reduced chip's stock tree | runs/crosscheck-reduced.md |

### First chip, calamansi trunk against the stock tree

Two trunk runs on the frozen placement, each measured in a fresh process a
mode and corner after routing and extraction: `trunk` (engine 254928e, flow
01a1b92) and `trunk2` (engine 8e6c4f9, flow 5759290, with the export's
capacitance scaled by 1.3 for a routed chip's neighbours). No refinement
round was completed on the first chip. The stock tree is runs `base` and
`rerun` (`make -C flow/chip baseline ARR=first RUN=base|rerun`, flow 7204fd3),
two unedited runs of the same placement whose measurements are identical in
every figure, so the rerun noise is 0.0 ps and the timing bars allow none. Details and
report excerpts are in runs/trunk-first.md; the bars are judged by
`tests/e2e/compare.py`.

| bar | trunk | stock | verdict |
|---|---|---|---|
| global skew, func SS / FF (ps) | 18.3 / 12.1 (`trunk`), 19.6 / 6.1 (`trunk2`) | 113.8 / 67.8 | met in both runs |
| global skew, half SS / FF (ps) | 22.7 / 15.0 (`trunk`), 21.8 / 7.6 (`trunk2`) | 512.2 / 282.8 | met in `trunk2`; `trunk` misses half SS by 0.2 ps |
| stage counts, func and half | 8 and 8 | 3 to 8, and 3 to 16 | met |
| trunk max-transition and max-capacitance violations | 0 | 0 | met |
| trunk capacitance at SS (fF) | 207.0 (`trunk`, 37.0% less), 197.3 (`trunk2`, 39.9% less) | 328.5 | met |
| leaf capacitance at SS (fF) | 1376.4, 1401.4 | 1868.7 | met |
| setup WNS func SS (ps) | +8.8 (`trunk`), -23.0 (`trunk2`) | -16.6 | met in `trunk`, missed in `trunk2` |
| hold WNS func SS / FF (ps) | -5.4 / -7.1 (`trunk`), -22.0 / -44.1 (`trunk2`) | +12.9 / -27.7 | missed at SS in both, FF met in `trunk` only |
| setup WNS half SS (ps) | +8.8, -25.2 | -319.9 | met |
| hold WNS half SS / FF (ps) | -440.5 / -242.0, -452.2 / -258.3 | -252.6 / -157.9 | missed |
| router DRC violations | 3, 3 | 3 | met |
| engine run time | 22.4 s, 24 s | | met (10 minutes) |

The picture of the first chip with its routed trunk is
doc/chip-first-trunk.png, and of its placement doc/chip-first-placement.png.


## Known issues

Missed targets, failing or ignored tests and parts not yet built, each with
its reason. Figures name their run.

| item | state | reason |
|---|---|---|
| global skew on the first chip | met in run `trunk2` (21.8 ps at half SS the largest); run `trunk` missed half SS by 0.2 ps | inside the bound with 0.7 ps to spare, not inside 0.90 B: the engine's arrivals miss the measured ones by a spread of 12 to 13 ps at SS in run `trunk`, against a budget of 7.9 ps, so the margin rests on the capacitance scale of 1.3 taken from the reduced chip |
| top-level timing on the first chip against the stock tree | missed: func hold at SS -5.4 ps (`trunk`) and -22.0 ps (`trunk2`) against +12.9 ps; half hold worse; `trunk2` setup at SS -23.0 against -16.6 ps; `trunk` setup at FF 147.7 against 149.1 ps | the engine brings the top registers to within about 26 to 42 ps of the common target, where the stock tree holds its register tree tighter, and paths between the top's bus registers and the partitions see that difference; the measured rerun noise is 0.0 ps, so no difference is allowed |
| half-mode hold on the first chip | -440.5 ps at SS, -242.0 ps at FF (run `trunk`) | the coder-domain reset path from `clk_half` to `clk` fails with the stock tree too (runs/chip-first.md); the constraint needs `coder_held` updated on enabled edges only |
| guide check on the first chip | failed: 32 of 149 trunk and leaf nets leave their guides at 1 to 5 sample points, 2 short nets outside the length allowance (run `trunk`) | the router leaves the guides on M2 and M3 to reach register pins more than a gcell away, and two nets of under 1.2 um route shorter than modelled |
| detailed routing DRC on the first chip | 3 violations in each trunk run and 3 in the stock run `rerun` | equal to the stock tree's, so the bar is met; the violations were not examined |
| reduced chip in CI | listed as a known miss (`reduced-chip`, `reduced-bars`) | its guide checks fail as on the first chip; its last measured trunk (`trunk-dev3`, before the capacitance scale) missed skew at 43.3 ps and top-level timing, and met the capacitance bars (runs/engine-reduced.md); the whole chain with the current files was not run in this session |
| refinement | not completed on either chip | the first chip's round was stopped for the machine's memory; on the reduced chip the round first stopped in apply (ODB-0368, fixed); its program modelled a worse skew than measured on the first chip (24.3 ps at half SS), which is not explained |
| second chip | not placed | the held-net route stalled in DRT-0179 for over 16 minutes (runs/chip-second.md); second release |
| netlist drop (eco) on the first chip | not run | second release; the engine's `eco` is built, its independent test is a known miss |
| engine test `two_modes_share_one_target_per_corner...` | known miss | the bypass leg carries 45 of the divider's 80 ps at SS, so the dmux differs by 25 ps between modes in that test case; the chips' own mux legs close |
| engine tests marked `known miss` | heavy register leaf given BUFx8 (63 ps at typical); refine stop just over 0.90 B; eco keeps the unchanged branch; `eco` command files | see the `#[ignore]` reason of each in engine/tests |
| register unit test, stage-retry unit test, trunk/leaf classification test on a shared upper net | not written | covered only by run figures (doc/design_review.rst) |
| planted faults | F01 and F02 caught, F03 not caught (runs/faults.md) | F03 only changes the level written to `tree.json`, and no test reads the tree file's levels; the `faults` suite is a listed known miss |
| cross-check of the first chip against flat timing and signoff | not run | the stock baselines finished at the end of the session (two were stopped by the machine's memory limit while several routers ran at once); the reduced chip's cross-check passed (runs/crosscheck-reduced.md) |
| measurement port model | spread of 2.02 ps against flat timing on the reduced stock tree (runs/crosscheck-reduced.md) | the Liberty view lumps the partition's port net into one capacitance; the first chip's cross-check is not run |
| held nets | `phase_en` and `rst_coder_sync_n` carry no parasitics in signoff | they are special wires, which the extractor skips |
| CI time | about 31 to 34 minutes estimated on 15 cores at commit ee1be9c, against the aim of 20; 4,230 s measured on 4 cores at 78633d5 (runs/ci-time.md) | the reduced chip's partitions, placement and four routed runs are rebuilt in every CI run, because a fresh clone has no build cache, and the two stock runs' detailed routing and the trunk's two routed runs in a row take about 16 minutes after placement; the 15-core figure was not measured |
| cell counts | tile 25,815, coder 8,484, dmux 8,079 after synthesis against estimates of 18,000, 12,000 and 10,000; the first chip holds about 139,000 cells against 106,000 | estimates; nothing was padded or cut |
| partition clock margin | dmux +0.5 ps, coder +5.4 ps setup at SS | the period is at the partitions' limit, as asked |
| LVS | traced metal to pins only | the kit has no LVS deck; `make lvs` of the flow fails as installed |
| chip netlist | `flow/chip/finish.tcl` writes no netlist | `write_verilog` stops with a namespace error after extraction in the same session; the routed database is the record |
| RC calibration | lone sample wires; wide wires extract with the default width's resistance | ASAP7's extraction rules hold one resistance entry a layer |

