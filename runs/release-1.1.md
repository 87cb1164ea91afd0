# Release run of the first chip at f9aefdf

## The run

| item | value |
|---|---|
| commit | f9aefdf (the post-placement flow repairs the static `mode_half` net; `make full` names its runs `base9`, `rerun9`, `trunk12`) |
| checkout | a fresh clone of that commit, build folder empty |
| command | `make full CORES=5`, then by hand the steps it had left (below) |
| machine | 15 cores, 47 GB, shared with the second chip's runs and engine builds |

`make full` built the three partitions and their views (02:10 to 02:50),
each partition's whole signoff, the first chip's placement, `base9` and
`rerun9` side by side. The kernel killed `rerun9`'s detailed router for lack
of memory (12.8 GB, with `base9`'s router and the second chip's post-route
hold step on the machine), so `make full` ended with exit 2 after 8,583 s,
once `base9` and the partitions' signoff had finished. The steps left were
then run in the same checkout with the targets that `make full` calls, in
its order:

| step | command | wall time |
|---|---|---|
| stock rerun | `make -C flow/chip baseline ARR=first RUN=rerun9` | 4,949 s |
| bundle, measurement of `base9`, trunk | `make -C flow/trunk bundle measure-base ARR=first BASE=base9`, `make -C flow/trunk trunk ARR=first RUN=trunk12` | 2,524 s |
| measurement of `rerun9`, signoff of `base9` | `make -C flow/trunk measure-base ... BASE=rerun9`, `make -C flow/chip signoff ... RUN=base9 RECORD=1` | |
| refinement round (measured skew over 0.9 B), bars, guide check, cross-check, signoff of `trunk12-r1`, picture | the recipe of `full-trunk` line by line | |

## Reproduction

| item | result |
|---|---|
| partitions' views (LEF, Liberty per corner, latency tables) | byte-identical to those the earlier first-chip runs used |
| partitions' signoff | `tile-full`, `coder-full`, `dmux-full`: PASS, 26 passed each |
| placement `3_place.odb` | byte-identical to the one of `base8`, `trunk10` and `trunk10-r1` |
| bundle | clock network, manifest, latency tables and RC figures byte-identical to `trunk10`'s |
| engine build of `trunk12` | change list byte-identical to `trunk10`'s (targets 547.4 / 308.9 ps) |
| `base9` against `rerun9` | routed and final databases byte-identical after the post-route hold step, so the rerun noise is 0.0 ps |

## Bars

`tests/e2e/compare.py` against `base9`, with `rerun9` as the rerun:

| bar | `trunk12` | `trunk12-r1` | stock `base9` |
|---|---|---|---|
| skew func SS / FF (ps) | 10.5 / 14.5 | 23.3 / 21.2 | 113.8 / 63.7 |
| skew half SS / FF (ps) | 26.1 / 20.6 | 30.2 / 27.9 | 525.9 / 291.2 |
| stages func and half | 6 and 6 | 6 and 6 | 3 to 8, 3 to 16 |
| setup WNS func SS (ps) | +6.8 | +7.4 | +7.3 |
| hold WNS func SS / FF (ps) | +12.8 / +8.9 | +13.9 / +9.4 | +7.5 / +8.2 |
| setup WNS half SS (ps) | +6.8 | +7.4 | -337.9 |
| hold WNS half SS / FF (ps) | +12.8 / +8.9 | +13.9 / +9.4 | -21.9 / -41.2 |
| router DRC violations | 3 | 3 | 3 |
| trunk capacitance at SS (fF) | 245.6, 29.2% less | 284.9, 17.9% less | 346.9 |
| bars met | 27 of 29 | 26 of 29 | |

    skew func slow        MISSED  23.3 ps (bound 22.5, stock 113.8)
    skew half slow        MISSED  30.2 ps (bound 22.5, stock 525.9)
    skew half fast        MISSED  27.9 ps (bound 22.5, stock 291.2)
    trunk capacitance     met     284.9 fF vs stock 346.9 fF, 17.9% less
    bars: 26 passed, 3 failed

The same engine on the same bundle gave `trunk10` 24.4 ps at half SS and a
refinement round that brought every scenario inside the bound
(`trunk10-r1`: 17.9 / 8.5 / 11.4 / 14.9 ps). The flow of f9aefdf adds the
`mode_half` repair after the tree, which leaves the trunk's cells and nets
alone, and `trunk12` measured 26.1 ps at half SS against 24.4 ps. Its
refinement round modelled 10.3 ps at func SS and measured 23.3 ps, so the
round made three scenarios worse. The cause was not examined in this
session. The register window of `trunk12-r1` at func SS, late view, is
541.2 to 587.1 ps around a mean of 571.4 ps.

The guide check of `trunk12-r1` fails as before: 11 nets leave their
guides, `ctr_net_3331` is 41.4% short, both held nets held.

## Cross-check against flat timing

`make -C flow/crosscheck ARR=first RUN=trunk12-r1` timed the whole chip flat
(140,613 leaf cells, 7 partitions, 140 to 200 s a mode and corner) and
compared it with the measurement:

| mode | corner | view | measured skew (ps) | flat (ps) | spread of port differences (ps) |
|---|---|---|---|---|---|
| func | FF | late | 21.21 | 20.86 | 0.77 |
| func | FF | early | 18.05 | 17.70 | 0.47 |
| func | SS | late | 23.33 | 23.07 | 1.48 |
| func | SS | early | 18.28 | 17.15 | 1.13 |
| half | FF | late | 27.87 | 27.77 | 0.77 |
| half | FF | early | 26.24 | 26.05 | 0.47 |
| half | SS | late | 28.93 | 29.28 | 1.48 |
| half | SS | early | 30.21 | 29.16 | 1.13 |

Every spread is inside the 2.25 ps tolerance, and the flat run's setup and
hold slack equal the measurement's (setup +7.39 ps, hold +9.38 ps). The
largest single port difference is -3.86 ps (`u_dmux/clk`, func SS early).

## Signoff

Both databases were signed off whole, each in its own folder. At the time of
this record:

| check | `base9` | `trunk12-r1` |
|---|---|---|
| equiv, placement, grid, electrical, corners, crossings, rtl, constrained, sdc, power, coverage, bench, macros, ir | pass | pass |
| slack | FAIL, 37 of 42 (the stock tree's half mode) | pass, 42 of 42 |
| clocks | | FAIL: `slew/func/TT` and `slew/half/TT` 62.804 ps against 60 ps on 3 of 1,750 pins (runs/engine-leaf-slew.md) |
| parasitics, exceptions, routing, lvs | open, as their pending rows say | open, as their pending rows say |
| mutants | pass (4,322 s) | running |
| drc | open, 3 of 4 items (6,554 s) | running |
| record | FAIL: the pending row `chip:record` has nothing under it on this database | not finished |

`base9` ended `SIGNOFF FAIL chip-first-base9 (not signed off): 21 passed; failed: slack, record; open: routing, drc, lvs, parasitics, exceptions`.

The partitions' whole signoff passed (26 checks each).
