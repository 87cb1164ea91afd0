# Tile partition runs

The tile was hardened with the stock flow on ASAP7 at both corners, as a full
build (LANES = 4) and a reduced one (LANES = 1), and judged by signoff. The
full block meets 750 ps at every corner with 27 ps of setup slack, so 750 ps
stays the tile's period. Builds live under `build/flow/tile-VARIANT/`, and the
routed database of each is `results/asap7/tile/VARIANT/6_final.odb` there.

## Runs

| run | commit | command | cores | wall time | outcome |
|---|---|---|---|---|---|
| reduced 1 | 21bbaee | `make -C flow tile VARIANT=reduced CORES=2` | 2 | 1 min | stopped in macro placement (MPL-0006) |
| full 1 | 21bbaee | `make -C flow tile VARIANT=full CORES=3` | 3 | 38 min (2283 s) | routed, 0 DRC markers from the router |
| reduced 2 | 26608ee | `make -C flow tile VARIANT=reduced CORES=2` | 2 | 18.5 min (1110 s) | routed, 0 DRC markers from the router |

Both runs at a time shared the machine with other builds (load about 13 on 15
cores), so the wall times are long for their size. Half of the full run was
detailed routing (1425 s) and a fifth global routing with its repair (432 s).

The first reduced run stopped because the macro placer checks a fixed memory
with its default halo of 10 um, and a 42 um memory with that halo does not fit
the reduced core of 50 um. The reduced variant now sets `MACRO_PLACE_HALO` to
2 um, the halo that the memory grid keeps. The full core is 79 um high and was
not affected, so full 1 was left running with the default.

## Figures

| figure | full 1 | reduced 2 |
|---|---|---|
| cells after synthesis | 26,969 | 7,347 |
| cells after routing, without fill and taps | 27,686 | 7,941 |
| die | 82.77 x 82.77 um | 54.2 x 54.2 um |
| core area | 6,182 um2 | 2,503 um2 |
| utilization at floorplan, after routing | 65%, 67% | 65%, 69% |
| design area after routing (memories 702 um2) | 4,160 um2 | 1,726 um2 |
| flops | 1,773 | 627 |
| repair buffers (mostly hold) | 1,311 | 699 |
| setup slack SS, TT, FF | +27, +113, +156 ps | +16, +118, +168 ps |
| hold slack SS, TT, FF | +46, +32, +12 ps | +47, +31, +17 ps |
| clock latency at SS, skew, port skew | 193, 29, 15 ps | 148, 26, 13 ps |

Slack and clock figures come from signoff's own extraction and timer, one
process a corner (`signoff run signoff/tile.toml --only timing --out
build/signoff-runs/tile-full1-timing` at commit 3d72897, and with
`-D variant=reduced --out build/signoff-runs/tile-reduced-timing2` at commit
e4dbf16, where all eight timing checks passed). The synthesis
cell count is 1.5 times the 18,000 of the plan, just inside signoff's size
bar (26,969 of at most 27,000). The nine multipliers of a lane, mapped by abc
for delay with an empty adder map, are most of it: 7,347 cells at one lane.

## Period

The full run was started at 750 ps. Its worst setup paths after routing, at SS:

```
m_ready (input port) -> output_queue.data[0][38]   slack 26.9 ps   (375 ps input budget)
coef[11] -> lanes[1].lane.product[0][26]           slack 37.7 ps   (worst register to register)
s_ready (output) budget                            slack 220.7 ps
```

The port path and the multiplier path both come within 5% of the period, so
the clock is near its limit and no rerun was made. A shorter period would
need a deeper multiplier pipeline and a lighter `m_ready` load. The second was
tried in the RTL (a queue whose ready loads only its head register) and
passed the bench, but it was taken back out, because the block meets its port
budget without it and a rerun would have replaced the database that the views
are built from. Hold is closest at FF on the configuration inputs (12 ps, from
`cfg_coef[35]` with an input delay of 0), above the 4 to 6 ps that a block
loses in flat timing.

The line buffers have only a typical timing view. Signoff asks for a 10%
derate on such cells, and the reduced run failed its `sdc` check on that, so
the constraints now derate them by 10% (commit 3d72897). Full 1 was built with
the 5% derate, and signoff timed it with the 10% one, with the slacks above.

## Signoff

`signoff run signoff/tile.toml --only function,logic,timing,layout,decks --out build/signoff-runs/tile-full1`,
at commit c6dfd11, on full 1: 25 checks passed, gatesim failed, antenna and
frozen not applicable.

| check | result |
|---|---|
| design, bench, coverage, mutants | pass (lines and branches 100%, one survivor of 30: bit 6 of the column counter's increment) |
| size | pass, 26,149 cells without buffers and ties, at most 27,000 |
| equiv, rtl, structure, crossings | pass |
| placement, macros, grid, routing | pass, 0 opens and shorts in 27,770 nets |
| slack, clocks, electrical, sdc, constrained, exceptions, corners, parasitics | pass, no exception in the constraints |
| power | 15.41 mW at TT on `test=frames,seed=1` at 750 ps |
| ir | 0.32% on VDD, 0.37% on VSS (at most 5%), fed over the M5 pin shapes |
| drc, lvs | pass (the kit has no LVS deck, so LVS traced metal to pins) |
| gatesim | failed in all 12 items, then passed after a bench fix |

Gatesim failed because the bench checked the handshake ports at the very first
edge, where a netlist started from random or all-one flops has not yet been
reset (`BENCH ERROR at cycle 1: a port is active while in reset`). The RTL
simulation starts from zeros and could not show it. The bench now judges the
ports from the second edge, since the first edge is where reset first acts
(commit 7d1d4e0). `signoff run signoff/tile.toml --only gatesim,bench --out
build/signoff-runs/tile-full1-gatesim` then passed all 12 gatesim items on the
synthesized and the routed netlist. Both planted bugs below still fail the
changed bench.

The reduced block was judged on layout and timing only
(`--only layout,equiv,structure,drc,lvs` and `--only timing`, with
`-D variant=reduced`). Layout, routing, DRC, LVS and timing passed. Power and
IR could not run there, because the bench drives the default four lanes and
the reduced netlist has one (`BENCH FAIL` on the final netlist), so those two
stand only for the full block.

## Bench

`tb/tile/run.sh` at commit 7d1d4e0: 18 passed, 0 failed (three tests on three
seeds, at four lanes and one). Two planted bugs, each in a scratch copy of the
sources, made it fail:

| planted bug | result |
|---|---|
| the left neighbour of a line's first pixel not zeroed | 6 passed, 12 failed (pixel mismatches, every random-coefficient run) |
| `s_ready` and `m_valid` reset only from the registered reset | 12 passed, 6 failed (a port active in reset, every reset run) |

## Not run

The project checks (lock, rebuilt, levels, goals, faults, record) were not
run, and no partition views were written here.
