# Signoff of the first chip

The final trunk database `trunk6-r1` and the stock baseline `base6` of the
first chip (runs/trunk-first.md) were judged by signoff 1.6d with
signoff/chip.toml as it stands at the commit of this record. Both routed
databases are main's, unedited. Each was closed by the chip flow's new closing
step (`make -C flow/chip close ARR=first RUN=...`), which places fill cells,
ties the supplies of every cell and writes `5_3_fillcell.odb`, `6_final.v`,
`6_final.def` and the merged `6_final.gds`. Signoff reads `5_3_fillcell.odb`
and `6_final.gds`.

The whole run was made in three parts for each database, with drc apart
because it is most of a run at this size:

    signoff run signoff/chip.toml -D run=RUN --only timing,layout,logic -j 4 --out build/signoff/RUN-tll
    signoff run signoff/chip.toml -D run=RUN --only function,lvs,project -j 3 --out build/signoff/RUN-flp
    signoff run signoff/chip.toml -D run=RUN --only drc -j 4 --out build/signoff/RUN-drc

The crossings check was run again on both after the limits file's reset
entries changed (`--out build/signoff/RUN-crossings`). The
`make -C flow/chip signoff ARR=first RUN=...` target makes the same run in one
piece.

## Verdicts

| check | base6 | trunk6-r1 | deciding line (trunk6-r1 unless named) |
|---|---|---|---|
| equiv | pass | pass | 1750 of 1750 registers' next states proved equal to the synthesised netlist; 742 of 742 macro inputs |
| rtl | pass | pass | 1755 of 1755 registers' next states proved equal to the RTL |
| size, structure | pass | pass | 0 unlisted latches, loops, constant outputs, unread inputs, undriven nets |
| crossings | pass | pass | 6 of 6 items passed, with the reset entries |
| placement | pass | pass | check_placement: clean; taps 12.42 um (at most 30) |
| macros | pass | pass | 19 of 19 items passed |
| antenna | n/a | n/a | the kit has no antenna rules |
| routing | fail | fail | Rect_Only/M5: 3 markers at u_coder1's clock pin (239.760 33.516 um) in both; shorts: VSS to cfg_addr[5] on M5 at 113.760 223.496 um in both; opens: 0 of 8734 signal nets |
| grid | fail | fail | connected/VSS: 343 (base6) and 345 pins cut off, the bottom row |
| ir | error | error | VDD 3.73% (base6) and 3.43% (at most 5); VSS is not in one piece |
| power | pass | pass | 9.72 mW (base6), 8.05 mW, TT, run test=frames,mode=func,seed=1 |
| corners | pass | pass | SS, TT and FF in both modes |
| parasitics | fail | fail | 2 of 8732 loaded nets have no parasitics: phase_en, rst_coder_sync_n |
| slack | fail | fail | see the table below |
| clocks | fail | fail | port skew 61.0 ps (base6, 71 of 346 over) and 27.8 ps, at most 37.5; clock-pin slew at TT 72.3 ps (base6) and 86.1 ps (u_div/CLK), at most 60 |
| electrical | pass | pass | 0 pins over slew or capacitance at any corner |
| sdc | fail | fail | derate: u_coder0, u_coder1, u_dmux and 5 more, derated 5% with a typical view only |
| constrained | pass | pass | 19 of 19 items passed |
| exceptions | fail | fail | half.sdc:18 and 19 match no path in any mode |
| design, bench, coverage, gatesim | pass | pass | bench 11 of 11, gatesim 16 of 16, lines 99.0%, branches 98.8% |
| mutants | error | error | Yosys cannot read the RTL: unsupported system task '$error' (rtl/mem/fakeram7_256x32.sv) |
| lvs | fail | fail | gds/wires and gds/cells: the GDS holds every cell, wire and via of the database; 0 of 8736 nets open; wells: 1458 n-wells reach no tap, in both; shorts: VSS to cfg_addr[5], in both |
| drc | fail | fail | M5.AUX.3: 2 of 'M5 may not bend' at (113.76, 223.48) and (113.76, 223.56); V1.M2.EN.2: 2 at (226.41, 130.22) and (224.40, 130.22); the same four in both runs, on 171 of 851 windows; 49,110 (base6) and 49,055 markers in rules that stock blocks break too |
| levels | fail | fail | tile, coder, dmux: no run of its own has judged this GDS |
| record | error | error | the split runs record nothing, and runs/signoff.csv has no chip row |
| lock, rebuilt, goals, faults, frozen | n/a | n/a | nothing configured |

Each part ended SIGNOFF FAIL on both databases. Every failing item then got
a row in signoff/pending, and everything but drc was run again with it on
both (`--only function,logic,timing,layout,lvs,project`, `--out
build/signoff/RUN-open`):

    SIGNOFF PARTIAL chip-first-trunk6-r1 (not signed off): 15 passed; open: mutants, grid, routing, ir, lvs, parasitics, slack, clocks, sdc, exceptions, levels, record; not applicable: lock, frozen, antenna, rebuilt, goals, faults; not run: drc
    SIGNOFF PARTIAL chip-first-base6 (not signed off): 15 passed; open: mutants, grid, routing, ir, lvs, parasitics, slack, clocks, sdc, exceptions, levels, record; not applicable: lock, frozen, antenna, rebuilt, goals, faults; not run: drc

The whole run was then made in one piece on each database by the new make
target (`make -C flow/chip signoff ARR=first RUN=RUN CORES=4`, about an hour
each, 55 and 56 minutes of it in drc), and both end open with the same four drc
markers as before:

    SIGNOFF OPEN chip-first-trunk6-r1 (not signed off): 15 passed; open: mutants, grid, routing, ir, drc, lvs, parasitics, slack, clocks, sdc, exceptions, levels, record; not applicable: lock, frozen, antenna, rebuilt, goals, faults
    SIGNOFF OPEN chip-first-base6 (not signed off): 15 passed; open: mutants, grid, routing, ir, drc, lvs, parasitics, slack, clocks, sdc, exceptions, levels, record; not applicable: lock, frozen, antenna, rebuilt, goals, faults

## Timing

Worst slack in ps from signoff's own extraction, one mode and corner a
session (`setup_slack_MODE_CORNER_ns` and `hold_slack_MODE_CORNER_ns` of each
run's report.json).

| mode | corner | setup base6 | setup trunk6-r1 | hold base6 | hold trunk6-r1 |
|---|---|---|---|---|---|
| func | SS | +0.3 | -37.7 | +15.4 | +15.1 |
| func | TT | +102.1 | +91.2 | -11.4 | +7.5 |
| func | FF | +147.6 | +161.7 | -30.5 | -5.6 |
| half | SS | -333.0 | -37.7 | -124.2 | +15.1 |
| half | TT | +4.4 | +91.2 | -106.0 | +4.4 |
| half | FF | +147.6 | +161.7 | -98.6 | -13.9 |

The trunk is worse than the baseline only in func setup at SS, on the
statistics-store inputs (`out_ready` to `log_entry[30]`) that the README's
known issues explain. It is better in every hold figure and in half mode,
where the stock tree leaves the coders' divided branch unbalanced
(`coder_sync[1]` to the coders' input stages, -333 ps). The typical corner
times the partitions by their slow views, so its figures through them are
estimates.

| figure | base6 | trunk6-r1 |
|---|---|---|
| port-register skew at SS (ps) | 61.0 | 25.6 |
| mean register clock arrival, func SS (ps) | 436.8 | 653.8 |
| mean clk_half arrival, half SS (ps) | 855.2 | 662.8 |
| clock-pin slew at TT (ps) | 72.3 | 86.1 |
| clock power at TT (mW) | 3.15 | 1.48 |
| signal wire length (um) | 78,578 | 78,724 |
| router markers | 3 | 3 |
| cell area (um2) | 1,295.7 | 1,249.3 |

## Findings

The closing step reads `5_2_route.odb`. `6_final.odb` of the chip flow is
written after `extract_parasitics`, and its DEF holds 188 rectangles in the
nets section against 12,503 in `5_2_route.odb`, so the router's patches are
lost there. The finished runs also left about 1,960 cells added by repair without
supply connections (3,920 pins in `5_2_route.odb` of `trunk6-r1`, 3,940 in
`base6`), which `global_connect` in the closing step ties. `write_verilog`
ran in the closing step's fresh session without the namespace error that
stopped it after extraction in the flow's session. On `trunk6-r1` the netlist
equals the cross-check's apart from the tap cells, which it leaves out with
the fill.

Three findings are signoff's own and stand as `tool:` rows, each with a
smaller check of the project in its place:

- The held nets are special wires, which signoff's extraction skips. Its
  routing trace finds no open on them.
- The multicycle paths at half.sdc:18 and 19 match no path by signoff's
  audit. OpenSTA on the same database and SDC finds 572 path ends from
  `clk_half` through the 72 coder outputs to `clk`, timed against the
  second master edge (`make -C flow/chip exceptions ARR=first RUN=...`
  prints `exceptions: 572 path ends` for both runs and fails with STA-0511
  on func.sdc, which has no `clk_half`).
- The well check counts only the top's own tap cell. The tiles are tapped
  with `TAPCELL_ASAP7_75t_L`, so their 1,458 n-wells read as untied.
  `make -C flow/chip wells` counts both flavours and finds 0 of 2,951
  untied on both runs, and 2,084 of 8,032 on a GDS of `base6` streamed
  without fill. With the R tap alone it gives signoff's 1,458 exactly.

The bottom row's VSS rail is not connected on either run: the core is the
whole die, so the rail at y = 0 lies half outside it and the grid reaches it
by no via. In `base6` that row holds only fill and end cells, but in
`trunk6-r1` the engine placed the clock buffer `ctr_buf_3608` there, on the
branch to `phase_q`, and it has no ground. This is the one layout fault that
the trunk adds. The remaining routing, DRC and LVS faults are at the same
places in both runs: the pin `cfg_addr[5]` on M5 at the top edge meets VSS
metal (a short, and two M5.AUX.3 markers), u_coder1's clock pin gives three
Rect_Only markers, and the held nets' special-wire vias onto the inputs of
`u_phase_tap0` and `u_reset_tap0` give two V1.M2.EN.2 markers. The deck ran
on each run's own draw of 171 of the die's 851 windows, in 66 minutes
(`base6`) and 61 minutes (`trunk6-r1`) at three and four jobs.

## Not run or not judged

Neither database has a
runs/signoff.csv row, since a recording run was left until the failing
checks are mended. The drc deck saw 171 of 851 windows in each run. The partitions' levels check needs a whole signoff run of
each partition that passes. The mutants check did not run on the chip RTL. No
[[fault]] is configured for the chip, and there is no lock.

## Final runs `trunk8` and `base7`

The trunk run `trunk8` and the baseline `base7` (runs/trunk-first.md,
runs/chip-first.md) were closed and signed off whole with
`make -C flow/chip signoff ARR=first RUN=trunk8 CORES=3` (and `RUN=base7`),
side by side, at commit 85ae675, in 57 and 59 minutes, drc taking most of
each:

    SIGNOFF FAIL chip-first-trunk8 (not signed off): 15 passed; failed: clocks, electrical; open: mutants, grid, routing, ir, drc, lvs, parasitics, sdc, exceptions, levels, record
    SIGNOFF FAIL chip-first-base7 (not signed off): 14 passed; failed: slack, clocks, electrical; open: mutants, grid, routing, ir, drc, lvs, parasitics, sdc, exceptions, levels, record

| check | base7 | trunk8 | deciding line |
|---|---|---|---|
| equiv, rtl, placement, crossings, bench, gatesim, coverage, macros, power, constrained, corners | pass | pass | as for the earlier runs |
| slack | fail | pass | base7: func setup at SS -16.1 ps (`core_sync[1]` to `u_coder1/m_ready`), func hold at FF -20.3 ps (`pix_valid[0]` to the pixel input stage), half setup at SS -394.5 ps; trunk8: 42 of 42 items |
| clocks | fail | fail | port-register skew 48.7 ps in base7 (71 of 346 over 37.5 ps) and 31.4 ps in trunk8; clock-pin slew at TT 42.0 and 57.0 ps, both inside 60 ps, so the pending row for TT slew matched nothing and failed the check in both |
| electrical | fail | fail | slew at SS: `_09139_/A` 325.3 and 335.4 ps, `_07053_/A` 321.1 and 332.1 ps, and in trunk8 `_06971_/B2` 329.8 ps, against 320 ps |
| routing, lvs, drc, grid, ir | open | open | the same markers at the same places in both: 3 Rect_Only at `u_coder1`'s clock pin, the `cfg_addr[5]` short to VSS and its two M5.AUX.3 markers, two V1.M2.EN.2 at the held nets' tap cells, the bottom row's VSS rail; no trunk buffer sits in that row in trunk8 |
| parasitics, sdc, exceptions, mutants, levels, record | open | open | as for the earlier runs |

| figure | base7 | trunk8 |
|---|---|---|
| setup func SS / half SS (ps) | -16.1 / -394.5 | +3.8 / +3.7 |
| hold func FF / half FF (ps) | -20.3 / -59.5 | +12.8 / +12.8 |
| hold func TT (ps) | -0.8 | +19.2 |
| port-register skew at SS (ps, limit 37.5) | 48.7 | 31.4 |
| mean register clock arrival, func SS (ps) | 460.8 | 516.6 |
| clock-pin slew at TT (ps, limit 60) | 42.0 | 57.0 |
| clock power at TT (mW) | 3.11 | 1.49 |
| signal wire length (um) | 80,358 | 79,932 |
| router markers | 3 | 3 |

The trunk is no worse than the baseline in any check and better in slack and
port-register skew. The pending list was then mended: the TT slew row went,
since both runs now pass, and rows were added for the extracted slew at SS
and for `base7`'s timing.

Everything but drc was then run again on both with the mended list
(`make -C flow/chip signoff ARR=first RUN=... ONLY=function,logic,timing,layout,lvs,project`):

    SIGNOFF PARTIAL chip-first-trunk8 (not signed off): 16 passed; open: mutants, grid, routing, ir, lvs, parasitics, electrical, sdc, exceptions, levels, record; not run: drc
    SIGNOFF FAIL chip-first-base7 (not signed off): 14 passed; failed: slack; open: mutants, grid, routing, ir, lvs, parasitics, clocks, electrical, sdc, exceptions, levels, record; not run: drc

The baseline's slack still failed on half setup at TT (-53.5 ps, the
divided clock's branch as at SS), which had no row; the row was added after
this run and not run again. With drc open from the whole runs, no check of
`trunk8` fails.

## Typical views, the memory derate and the tool rows again

The partitions got typical views of their own (`make -C flow views-typical`,
one session a corner like the others), flow/chip/func.sdc the 10% derate of
the statistics memory's one view, and the memory model a plain `$display`
in place of its `$error`. Before the derate went in, `trunk8` and `base7` were
measured again with it (`calamansi::measure` on the unchanged databases): no
worst setup or hold figure of either moved. The routed `trunk8` was then
judged again without drc at commit c8e6313, with signoff 1.6d, which asks
for every `tool:` row to be tried again:

    signoff run signoff/chip.toml -D run=trunk8 -j 3 --only function,logic,timing,layout,lvs,project --out build/signoff/s11/chip-trunk8-nodrc
    SIGNOFF FAIL chip-first-trunk8 (not signed off): 15 passed; failed: design, mutants, sdc; open: grid, routing, ir, lvs, parasitics, electrical, exceptions, levels, record; not run: drc

| check | result | line |
|---|---|---|
| sdc | derate items pass; fails only on the stale row | `nothing fails under the pending row chip:sdc:derate/*: remove the row` |
| mutants | runs and passes; fails only on the stale row | `nothing fails under the pending row chip:mutants: remove the row` |
| design | fails | `1 system tasks outside assertions: rtl/mem/fakeram7_256x32.sv:25 $display` |
| parasitics, exceptions, lvs wells | the same as before | the three `tool:` rows stand: the held nets' special wires carry no parasitics, half.sdc:18-19 match no path in signoff while OpenSTA finds 572 path ends, and the tiles' L taps are not counted |
| grid, ir, routing, lvs shorts, electrical | the same as before | the bottom row's VSS rail (343 pins), the `cfg_addr[5]` short, three slews over 320 ps at SS |

The memory model's check is now a bare immediate assertion (7f37bbf), which
both Yosys front ends read and the design rule allows, and the rows for the
derate, mutants, levels and record went from signoff/pending. The three
partitions were judged whole on the GDS of main's build with the committed
configurations:

    signoff run signoff/tile.toml -j 2 --out build/signoff/s11/tile-full
    SIGNOFF FAIL tile-full (not signed off): 26 passed; failed: record
    SIGNOFF FAIL coder-full (not signed off): 26 passed; failed: record
    SIGNOFF FAIL dmux-full (not signed off): 26 passed; failed: record

Each failed only `record`, since runs/signoff.csv had no row. `make full` now
runs each partition whole with `--record` after its views, and the chip's
signoff runs with `--record` too, so the chip's levels and record checks can
be judged in the release run.
