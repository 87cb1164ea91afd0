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
run names quoted below: the full partitions and their views, the first chip's
placement, its stock baseline twice, the trunk (and a refinement round where
the measured skew asks for one), the bars, the guide checks, the cross-check,
the full signoff of the baseline and the trunk, and the picture.

## Status

Figures name the run that made them, and the run records in runs/ give the
commands and commits. The first chip's final figures come from the trunk run
`trunk6-r1` (engine and flow of commit 86bb6b2 with the refine round of the
same tree) against the stock runs `base6` and `rerun6` (flow of commit
66396fb), all on the placement frozen in runs/chip-first.md.

| part | state | figures (run) |
|---|---|---|
| partitions | tile, coder and dmux hardened at full and reduced size at 750 ps, both corners, 65% utilization, routing and grid to M5 | full tile 25,815 cells, +21 ps setup at SS; coder 8,484 cells, +5.4 ps; dmux 8,079 cells, +0.5 ps (runs/tile.md, runs/coder.md, runs/dmux.md) |
| partition views | abstract, Liberty per corner with clock-tree-path arcs, latency tables 10 to 160 ps | runs/views.md; `tests/views/run.sh` 23 passed in the CI rehearsal |
| chip period and bound | 750 ps, B = 22.5 ps, fixed before tuning | doc/chip.rst |
| first chip | placed: 368.7 x 223.6 um, 7 partitions (tiles 1 and 3 FN), 6,997 top cells; trunk built, repaired, routed, extracted, measured and refined once | runs/chip-first.md, runs/trunk-first.md, doc/chip-first-placement.png, doc/chip-first-trunk.png |
| reduced chip | run end to end in CI: stock baseline and rerun, trunk, one refinement round, measurement, guide checks | CI rehearsal at commit 7587d59 (runs/ci-time.md): skew 18.0 ps at most, trunk capacitance 32.3% below the stock tree's, 22 of 29 bars, guide checks failed |
| second chip | not placed | runs/chip-second.md |
| engine | builds the first chip's trunk in 12.2 s with every build check met and 7.22 ps worst spread against its 9 ps target; refines it in 2.8 s | runs/trunk-first.md |
| Tcl package | export, apply, guide merge and check, measurement | `tests/tcl/run.sh` 20 passed |
| measurement | agrees with flat timing within 1.52 ps of spread on the first chip's final trunk (`trunk6-r1`, 1.36 ps on `trunk3`) and 2.02 ps on the reduced chip's stock tree, and with signoff's slack | runs/crosscheck-first.md, runs/crosscheck-reduced.md |
| planted faults | F01, F02 and F03 caught | runs/faults.md |

### First chip, calamansi trunk against the stock tree

Both trees were taken through the same post-placement flow
(`flow/chip/finish.tcl`: hold repair in half, setup and hold repair in func,
again on global-route parasitics, detailed routing, extraction) and measured
in a fresh process a mode and corner. `base6` and `rerun6` are identical in
every figure, so the rerun noise is 0.0 ps and the timing bars allow no
difference. The bars are judged by `tests/e2e/compare.py`, 26 of 29 met.

| bar | trunk `trunk6-r1` | stock `base6` | verdict |
|---|---|---|---|
| global skew, func SS / FF (ps) | 12.6 / 7.5 | 113.9 / 67.9 | met (bound 22.5) |
| global skew, half SS / FF (ps) | 16.3 / 8.4 | 510.6 / 281.8 | met |
| stage counts, func and half | 8 and 8 | 3 to 8, and 3 to 16 | met |
| trunk max-transition and max-capacitance violations | 0 | 0 | met |
| trunk capacitance at SS (fF) | 220.8, 32.5% less | 327.4 | met |
| leaf capacitance at SS (fF) | 1414.3 | 1871.8 | met |
| setup WNS / TNS func SS (ps) | -37.7 / -478.8 | +0.3 / 0.0 | missed |
| hold WNS func SS (ps) | +15.1 | +15.4 | missed by 0.3 ps |
| hold WNS / TNS func FF (ps) | -5.6 / -37.8 | -30.5 / -749.5 | met |
| setup WNS half SS (ps) | -37.7 | -333.0 | met |
| hold WNS half SS / FF (ps) | +15.1 / -13.9 | -124.2 / -98.6 | met |
| router DRC violations | 3 | 3 | met |
| engine run time | 12.2 s build, 2.8 s refine | | met (10 minutes) |

Before the refine round (`trunk6`) the half-mode skew at SS was 27.6 ps. On
the earlier baseline `base3`, run `trunk3-r1` met setup WNS at SS (-5.0
against -5.1 ps) and missed its TNS and hold. Every run is tabled in
runs/trunk-first.md. The picture of the first chip with its refined, routed
trunk is doc/chip-first-trunk.png.

## Known issues

Missed targets, failing or ignored tests and parts not yet built, each with
its reason. Figures name their run.

| item | state | reason |
|---|---|---|
| top-level setup on the first chip | missed: func SS -37.7 / -478.8 ps (`trunk6-r1`) against +0.3 / 0.0 ps (`base6`); best -5.0 ps WNS against -5.1 ps (`trunk3-r1` against `base3`), TNS missed | every failing endpoint is a statistics-store register fed from the `out_ready` input or the resets. Input budgets count from the mean register arrival, and the derate takes that reference in one view and the capture in the other, so the trunk's deeper registers (697 ps mean at SS against 473 ps for the stock tree) need more hold delay at FF on those inputs, and the hold buffers placed for it (103 ps on `out_ready` to `log_entry[30]`, +25.9 ps of hold left at FF) cost setup at SS (runs/trunk-first.md). Four attempts are recorded: repair in both modes and after global routing, the trunk's own clock figures in the estimate, the extractor's layer figures in the estimate, and the refine round. A shallower common target was not tried |
| top-level hold on the first chip | func SS +15.1 ps (`trunk6-r1`) against +15.4 ps, missed by 0.3 ps; better than the stock tree at FF and in half | as above; the measured rerun noise is 0.0 ps, so no difference is allowed |
| skew before refinement | half SS 27.6 ps in `trunk6`, inside the bound after the round | the engine's port arrivals miss the measured ones by a spread of 17.3 ps (func SS) to 24.5 ps (half SS) in `trunk6`, against a budget of 2 x 0.175 B = 7.9 ps; the whole tree is timed about 30 ps early at SS (mean error +29.8 ps, against +10.0 ps in `trunk3` before the guide changes), and the coders' divider leg another 12 ps early in half. After the round the spread is 1.4 to 3.7 ps |
| guide check on the first chip | failed: 14 nets leave their guides near pins (10 on M3, 4 on M4) in `trunk6-r1`, no length miss, held nets held | the detailed router reaches some register and buffer pins from outside the two gcells of pin access the engine guides; down from 33 nets in `trunk3` (runs/engine-guides.md) |
| reduced chip in CI | its guide checks and bars are listed known misses (`reduced-chip`, `reduced-bars`) | in the CI rehearsal at commit 7587d59, 11 nets of the trunk and 11 of its refinement round leave their guides beside pins on M2 and M3, and the trunk misses setup WNS at SS and FF (4.9 against 13.3 ps at SS) and func hold at both corners (-16.2 against +6.6 ps at FF) |
| engine tests marked `known miss` | two modes (u_dmux 9.4 ps apart between modes at SS), refine stop (24.3 ps against 20.25), eco (no reserve kept in the tree), two stage-retry cases (their case now closes at the first stage count), the padded refine unit case (9.7 ps against 9.0) | see the `#[ignore]` reason of each; the stage-retry cases need a larger offset to test the retry |
| second chip | not placed | the held-net route stalled in DRT-0179 for over 16 minutes (runs/chip-second.md); second release |
| netlist drop (eco) on the first chip | not run | second release; the engine's `eco` is built and its command test passes, the eco test of the independent suite is a known miss |
| full signoff of the first chip | not run; `--only timing` ran for the cross-check | the cross-check's copy of the configuration has no typical corner for the slew check, and signoff/chip.toml gives `clk_half` no `[[timing.clock]]` entry of its own, so its sdc check fails on the 1.5 ns period |
| stock tree with the extractor's figures | not used | with them the stock tree builder delivered 160.2 ps to `u_tile1/clk` at SS, outside the latency table (`base5`), so the tree builder keeps the platform's figures and repair takes the extractor's (runs/trunk-first.md) |
| repair after global routing | OpenROAD crashed (signal 11) three times in it on the reduced chip with two engine versions | seen on trees with repeaters near the root (runs/engine-guides.md); the final engine passes, the cause in OpenROAD is not known |
| mirrored registers | 429 registers are placed mirrored and the legalizer after hold repair flips them back, moving their clock pins | the engine guides both pin positions (runs/engine-guides.md) |
| half-mode repair | the half mode is laid over func in one session (`flow/chip/finish.tcl`), checked by a round trip that must leave func's figures unchanged | the installed OpenROAD's multi-mode scenes gave ideal launch clocks in func when tried, so one mode is timed at a time |
| layer figures | `flow/chip/layer_rc.tcl` holds the first chip's rc.json figures for M4 to M7 | a lone extracted wire scaled by 1.3; they were not derived again for another chip |
| CI time | 1,416 s on 15 cores in the clean-clone rehearsal at commit 11f0129 (1,488 s at 7587d59 with a full-chip run beside it), against the aim of about 20 minutes (runs/ci-time.md) | a fresh clone has no build cache, so the reduced chip's partitions, placement and routed runs are rebuilt in every run; `flow/redo.sh` stamps hold absolute paths, so a checkout at another path redoes every stage |
| cell counts | tile 25,815, coder 8,484, dmux 8,079 after synthesis against estimates of 18,000, 12,000 and 10,000; the first chip holds about 150,000 leaf cells against 106,000 | estimates; nothing was padded or cut |
| partition clock margin | dmux +0.5 ps, coder +5.4 ps setup at SS | the period is at the partitions' limit, as asked |
| LVS | traced metal to pins only | the kit has no LVS deck; `make lvs` of the flow fails as installed |
| chip netlist | `flow/chip/finish.tcl` writes none; the cross-check writes it from the routed database (`flow/crosscheck/netlist.tcl`) | `write_verilog` stopped with a namespace error after extraction in the same session |
| held nets | `phase_en` and `rst_coder_sync_n` carry no parasitics in signoff | they are special wires, which the extractor skips |
| RC calibration | lone sample wires; wide wires extract with the default width's resistance | ASAP7's extraction rules hold one resistance entry a layer |
