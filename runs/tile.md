# Tile partition runs

The tile was hardened with the stock flow on ASAP7 at both corners, as a full
build (LANES = 4) and a reduced one (LANES = 1), and judged by signoff. The
full block meets 750 ps at every corner with 21 ps of setup slack at SS, so
750 ps stays the tile's period. The delivered builds are
`build/flow/tile-full/` (full 2) and `build/flow/tile-reduced/` (reduced 3),
each with its routed database at `results/asap7/tile/VARIANT/6_final.odb`.
The first full build is kept at `build/flow/tile-full1/` for comparison.

## Runs

| run | commit | command | cores | wall time | outcome |
|---|---|---|---|---|---|
| reduced 1 | 21bbaee | `make -C flow tile VARIANT=reduced CORES=2` | 2 | 1 min | stopped in macro placement (MPL-0006) |
| full 1 | 21bbaee | `make -C flow tile VARIANT=full CORES=3` | 3 | 38 min (2283 s) | routed, 0 router DRC markers |
| reduced 2 | 26608ee | `make -C flow tile VARIANT=reduced CORES=2` | 2 | 18.5 min (1110 s) | routed, 0 router DRC markers |
| full 2 | 20b2041 | `make -C flow tile VARIANT=full CORES=3` | 3 | 34 min (2032 s) | routed, 0 router DRC markers, delivered |
| reduced 3 | 20b2041 | `make -C flow tile VARIANT=reduced CORES=2` | 2 | 18 min (1095 s) | routed, 0 router DRC markers, delivered |

Each full run shared the machine with a reduced run and other builds
(load about 13 on 15 cores), so the wall times are long for the size. Detailed
routing was about two thirds of each full run (1425 s and 1325 s).

The first reduced run stopped because the macro placer checks a fixed memory
with its default halo of 10 um, and a 42 um memory with that halo does not fit
the reduced core of 50 um. The reduced variant now sets `MACRO_PLACE_HALO` to
2 um, the halo of the memory grid. The full core is 79 um high and kept the
default.

## Figures

| figure | full 1 | full 2 | reduced 3 |
|---|---|---|---|
| cells after synthesis | 26,969 | 25,815 | 7,472 |
| cells after routing, without fill and taps | 27,686 | 26,572 | 8,026 |
| die | 82.77 x 82.77 um | 81.69 x 81.69 um | 54.38 x 54.38 um |
| core area | 6,182 um2 | 6,013 um2 | 2,527 um2 |
| utilization at floorplan, after routing | 65%, 67% | 65%, 67% | 65%, 69% |
| design area after routing (memories 702 um2) | 4,160 um2 | 4,048 um2 | 1,736 um2 |
| flops | 1,773 | 1,781 | 635 |
| repair buffers (mostly hold) | 1,311 | 1,337 | 667 |
| setup slack SS, TT, FF | +27, +113, +156 ps | +21, +110, +157 ps | +20, +125, +183 ps |
| hold slack SS, TT, FF | +46, +32, +12 ps | +45, +33, +15 ps | +45, +31, +16 ps |
| clock latency at SS, skew, port skew | 193, 29, 15 ps | 194, 27, 11 ps | 148, 21, 11 ps |
| power at TT, `test=frames,seed=1` | 15.41 mW | 15.37 mW | not run |

Slack, clock and power figures come from signoff's own extraction and timer,
one process a corner: `--out build/signoff-runs/tile-full1-timing` at commit
3d72897, `tile-full2` at commit 20b2041 and `tile-reduced3-timing`
(`-D variant=reduced`) at commit 5143b09. The synthesis cell count is about
1.4 times the 18,000 of the plan, inside signoff's size bar of 1.5 times. The
nine multipliers of a lane, mapped by abc for delay with an empty adder map
and three threshold voltages, are most of it: 7,472 cells at one lane.

## Period

The first full run was started at 750 ps. Its worst setup paths after
routing, at SS:

```
m_ready (input port) -> output_queue.data[0][38]   slack 26.9 ps   (375 ps input budget)
coef[11] -> lanes[1].lane.product[0][26]           slack 37.7 ps   (worst register to register)
s_ready (output) budget                            slack 220.7 ps
```

The port path and the multiplier path both come within 5% of the period, so
the clock is near its limit and 750 ps was kept. A shorter period would need a
deeper multiplier pipeline. The worst path, `m_ready`, loaded all 306 flops of
the output queue because every entry shifted on a pop. The queue was rebuilt
as a head register and a circular body, so that `m_ready` reaches the head and
the pointers, and full 2 was run with that at the same period. Its worst
paths at SS:

```
input_queue.head_data[33] -> input_queue.body[0][31]   slack 21.0 ps   (sof at the head, through the flush and pop logic)
m_ready (input port) -> output_queue.body[6][27]        slack 26.0 ps
```

The fix gained nothing measurable, because the body's write enable still
depends on a pop (a word bypasses the body when the head is free), so
`m_ready` reaches the body through that term. Writing the body slot on every
push and advancing only the pointer on the bypass test would take it off.
That change is not in the RTL, because no run has been made with it.

Hold is closest at FF (15 ps in full 2, on an address pin of the older line
buffer), above the 4 to 6 ps that a block loses in flat timing.

The line buffers have only a typical timing view. Signoff asks for a 10%
derate on such cells, and the reduced run failed its `sdc` check on that, so
the constraints derate them by 10% since commit 3d72897. Full 1 was built
with 5% and timed by signoff with 10%, full 2 and reduced 3 had 10% in the
flow too.

## Signoff

`signoff run signoff/tile.toml --only function,logic,timing,layout,decks --out build/signoff-runs/tile-full2`,
at commit 20b2041, on full 2: all 26 checks passed, antenna and frozen not
applicable (SIGNOFF PARTIAL, since the project checks were left out).

| check | result |
|---|---|
| design, bench | pass, 6 bench runs |
| coverage | lines and branches 100% |
| mutants | 29 of 30 caught, 20 of 20 in control logic; survivor: bit 6 of the column counter's increment |
| gatesim | pass, synthesized and routed netlists, three random starts and all ones |
| size | 25,018 cells without buffers and ties, at most 27,000 |
| equiv, rtl, structure, crossings | pass |
| placement, macros, grid, routing | pass, 0 opens and shorts |
| slack, clocks, electrical, sdc, constrained, exceptions, corners, parasitics | pass, no exception in the constraints |
| power, ir | 15.37 mW at TT; drop 0.30% on VDD and 0.28% on VSS (at most 5%), fed over the M5 pin shapes |
| drc, lvs | pass (the kit has no LVS deck, so LVS traced metal to pins) |

The same run on full 1 (`--out build/signoff-runs/tile-full1`, commit
c6dfd11) failed gatesim in all 12 items. The bench checked the handshake ports
at the very first edge, where a netlist started from random or all-one flops
has not yet been reset (`BENCH ERROR at cycle 1: a port is active while in
reset`). RTL simulation starts from zeros and could not show it. The bench now
judges the ports from the second edge, where reset has acted (commit 7d1d4e0),
and gatesim then passed on full 1 too (`--out build/signoff-runs/tile-full1-gatesim`).

The reduced block was judged on layout and timing only (`-D variant=reduced`).
Layout, routing, DRC, LVS and timing passed on reduced 2, and timing on
reduced 3. Power and IR cannot run there, because the bench drives the default
four lanes and the reduced netlist has one (`BENCH FAIL` on the final
netlist). Gatesim, rtl and the bench are therefore judged on the full block
only.

## Bench

`tb/tile/run.sh` at commit 20b2041: 18 passed, 0 failed (three tests on three
seeds, at four lanes and one). Two planted bugs, each in a scratch copy of the
sources, made it fail, before and after the bench change above:

| planted bug | result |
|---|---|
| the left neighbour of a line's first pixel not zeroed | 6 passed, 12 failed (pixel mismatches in every random-coefficient run) |
| `s_ready` and `m_valid` reset only from the registered reset | 12 passed, 6 failed (a port active in reset, in every reset run) |

## Not run

The project checks (lock, rebuilt, levels, goals, faults, record) were not
run, and no partition views were written here. The flow's own final report
was skipped (`SKIP_REPORT_METRICS = 1`), so every slack above is signoff's.
