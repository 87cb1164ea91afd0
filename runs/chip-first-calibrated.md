# First chip with the engine of main and with the calibrated engine

Every run here starts from the release run's placement and bundle (the
clean checkout of f9aefdf) and is judged by `tests/e2e/compare.py` against
`base9`, with `rerun9` as the rerun (0.0 ps of noise). Each trunk was built
and taken through the shared post-placement flow with
`make -C flow/trunk trunk ARR=first RUN=...`, and each round with
`make -C flow/trunk refine ARR=first RUN=... ROUND=1`.

| run | engine | what it is |
|---|---|---|
| `trunk13` | 149f2e1 (root's registers below the top buffer) | the trunk that `make full` at 149f2e1 builds |
| `trunk13-r1` | 08d8c14 (refine replan, runs/engine-refine-replan.md) | its refinement round |
| `trunk12x-r1` | 08d8c14 | the new round on the release run's `trunk12` (engine of f9aefdf) |
| `trunk14` | a123725 (leaf factors and cluster split, calibrated bundle, runs/engine-calibration.md) | the trunk that `make full` now builds |
| `trunk14-r1` | 242729e | its refinement round |

## Bars

| bar | `trunk13` | `trunk13-r1` | `trunk12x-r1` | `trunk14` | `trunk14-r1` | stock `base9` |
|---|---|---|---|---|---|---|
| skew func SS / FF (ps) | 14.0 / 16.9 | 25.2 / 25.1 | 21.0 / 21.1 | 20.9 / 15.2 | 31.5 / 23.3 | 113.8 / 63.7 |
| skew half SS / FF (ps) | 25.0 / 18.0 | 23.4 / 25.1 | 18.7 / 21.1 | 26.0 / 23.3 | 26.4 / 13.6 | 525.9 / 291.2 |
| setup WNS func SS (ps) | +9.6 | +8.6 | +7.7 | +4.7 | +3.6 | +7.3 |
| hold WNS func SS / FF (ps) | +10.0 / +11.0 | +10.8 / +9.1 | +10.5 / +9.7 | +26.3 / +2.6 | +18.3 / +3.6 | +7.5 / +8.2 |
| trunk capacitance at SS (fF) | 235.6, 32.1% less | 233.0, 32.8% less | 249.7, 28.0% less | 245.7, 29.2% less | 230.8, 33.4% less | 346.9 |
| router DRC violations | 3 | 3 | 3 | 3 | 3 | 3 |
| bars met | 28 of 29 | 25 of 29 | 29 of 29 | 25 of 29 | 24 of 29 | |

`trunk13` missed only the skew at half SS: the coders came 20 ps earlier in
half than in func, from the padded func leg of the clock mux that the model
timed 20 ps fast (runs/engine-refine-replan.md). Its round moved the coders
to within 2 ps of the model in both modes, but the dmux then measured 24.5 ps
late of the model: the round rerouted the dmux's 196 um branch
`ctr_net_3326`, which then ran beside the tiles' 356 um net and extracted
28.3 fF against 23.6 fF before (1.48 times the model's capacitance against
1.17). Every round on this placement that straightened that branch
(`trunk12-r1`, `trunk12x-r1`, `trunk13-r1`) measured the same 28.3 fF.

`trunk14`'s calibrated model put the ports' mean error at +1 to +10 ps
(against +25 to +33 ps on `trunk13`), but the dmux came 19.3 ps late of it,
as the dmux branch's 338 um net `ctr_net_3328` reached the dmux's last
buffer at 176.7 ps of slew against the model's 130.9 ps. In half, the coders
came 4 to 5 ps early and the dmux 19 ps late, 26.0 ps in all. Setup at func
SS lost 2.6 ps against the stock tree and hold at FF 5.6 ps.

Its round (one resize, nine nets given new guides, modelled 8.2 ps at
worst) moved the dmux 38.0 ps earlier at func SS where the model moved it
14.2 ps, as it rerouted `ctr_net_3328`, and measured 31.5 ps.
`tests/e2e/better.py` keeps `trunk14` (25 against 24 bars), as `make full`
now does.

## Signoff of `trunk14`

`make -C flow/chip signoff ARR=first RUN=trunk14 RECORD=1`, the whole
configuration, with signoff 1.6d:

    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    PASS  size, structure, design, crossings, equiv, grid, placement,
          electrical, corners, constrained, sdc, bench, power, rtl,
          coverage, macros, gatesim, ir
          mutants (4,987 s), levels
    OPEN  parasitics, exceptions, routing, lvs, drc (each on its pending row)
    FAIL  record: nothing fails under the pending row chip:record
    SIGNOFF FAIL chip-first-trunk14 (not signed off): 22 passed

The run used the pending list of its branch, which still held the
`chip:record` row that main has since removed, so on main's list the same
database ends OPEN. The drc deck (6,763 s) found only the two V1.M2.EN.2
markers at the held nets' tap cells that its pending row names.

The register clock-pin slew at TT, which `trunk10-r1`, `trunk12-r1` and
`trunk13` failed (62.8 to 65.2 ps on three pins beside the statistics
memory), passes: the calibrated model put that leaf at 64.3 ps, and the
build split its cluster until each part met 54 ps.

## Signoff's tool rows

The three `tool:` rows of signoff/pending were tried again with signoff 1.6d
on `trunk12-r1` (`make -C flow/chip signoff ... ONLY=parasitics,exceptions,lvs`)
and failed as before: the held nets carry no parasitics, the multicycle
paths at half.sdc:18-19 match no path, and 1,458 n-wells inside the tiles
count as untied. They stay on the pending list.
