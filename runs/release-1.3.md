# Release run of the first chip at cd69a41 and be97c52

## The run

| item | value |
|---|---|
| checkout | a fresh clone of cd69a41, build folder empty, then moved to be97c52 (below) |
| commands | `make -C flow -j3 partitions VARIANT=full CORES=5`, `make -C flow -j3 views VARIANT=full`, `make -j2 full-signoff-partitions full-first` (the first chip's half of `make full`); at be97c52 `make full-first` |
| machine | 15 cores, 47 GB; beside it for part of the time the experiment `trunkg` of runs/engine-guides.md (one chip route at a time until 05:40) and, from 06:07, the second chip's whole signoff |

| step | start (UTC) | wall time | outcome |
|---|---|---|---|
| partitions | 03:52 | 22:52 | built; each `6_final.odb` byte-identical to the rebuild at f1b026e |
| views | 04:15 | 1:30 | built |
| each partition's whole signoff | 04:16 | 20 min for the three | `tile-full`, `coder-full`, `dmux-full`: PASS, 26 passed each |
| placement | 04:16 | 5 min | `3_place.odb` byte-identical to the one before (md5 8127d8bc...) |
| `base9` and `rerun9` side by side | 04:22 | 53 min | finished, byte-identical to each other |
| `make full-first` at cd69a41, measurement of `base9` | 05:15 | | stopped: `calamansi::measure: missing file .../bundle/latency.json` |

`make full-chip` runs `make -C flow/trunk bundle measure-base` in one
sub-make, and under the `-j2` of `make full` the measurement started beside
the bundle's export, which nothing ordered before it. Every earlier release
run had found the bundle built. Commit be97c52 makes the stock measurement
depend on the bundle. The checkout was moved to be97c52, whose only change
to the flow is that line, and `make full-first` was started again at 05:30.
The stamps of the placement, `base9` and `rerun9` were current, so the run
went on from the bundle.

| step | start (UTC) | wall time | outcome |
|---|---|---|---|
| bundle, measurement of `base9` and `rerun9` | 05:30 | 1 min | measured |
| `trunk15`: engine, post-placement flow, measurement | 05:32 | 27 min (engine 63 s) | change list byte-identical to main's (md5 5953b6ae...), `6_final.odb` byte-identical to the rebuild at f1b026e (md5 27a1f42b...) |
| bars, guide check, cross-check against flat timing | 05:59 | 7 min | below |
| signoff of `base9` and of `trunk15` | 05:33 and 06:06 | | below |

The trunk's own step exported the bundle a second time (05:32), with the
same content: the bundle's stamp hashed the views' folders, and the signoff
of `base9`, started beside the trunk, adds the typical views to those
folders. Commit 115f648, after the release, makes that stamp hash the view
files that the bundle reads.

## Reproduction

| item | result |
|---|---|
| partitions, placement | byte-identical to the rebuild at f1b026e (runs/chip-first-offset.md) |
| `base9` against `rerun9` | `6_final.odb` byte-identical (md5 2086044f...), equal to the rebuild at f1b026e, so the rerun noise is 0.0 ps |
| `trunk15` | engine change list and `6_final.odb` byte-identical to the rebuild at f1b026e |

## Bars of `trunk15`

The measured skew is inside 0.9 B, so `make full-first` ran no refinement
round and kept `trunk15`. `tests/e2e/compare.py` against `base9`, with
`rerun9` as the rerun:

    skew func slow        met     5.6 ps (bound 22.5, stock 113.8)
    skew func fast        met     5.1 ps (bound 22.5, stock 63.7)
    skew half slow        met     6.7 ps (bound 22.5, stock 525.9)
    skew half fast        met     13.7 ps (bound 22.5, stock 291.2)
    stages func           met     [6] (stock [3, 4, 5, 8])
    hold_wns func fast    MISSED  7.8 ps (stock 8.2, noise 0.0)
    setup_wns func slow   MISSED  3.6 ps (stock 7.3, noise 0.0)
    setup_wns half slow   met     3.0 ps (stock -337.9, noise 0.0)
    drc                   met     3 (stock 3)
    trunk capacitance     met     249.3 fF vs stock 346.9 fF, 28.1% less
    bars: 27 passed, 2 failed

The guide check failed with 17 failures (15 nets outside their guides, two
shorter than the engine's route), as in runs/release-1.2.md; both held nets
held.

## Cross-check against flat timing

`make -C flow/crosscheck ARR=first RUN=trunk15`:

    mode  corner view   measured    flat    diff  spread
    func  fast  late       4.81    5.21   +0.41    1.78
    func  fast  early      5.13    4.80   -0.33    1.14
    func  slow  late       5.57    5.77   +0.20    1.09
    func  slow  early      4.21    6.38   +2.17    2.17
    half  fast  late      12.46   12.87   +0.41    1.78
    half  fast  early     13.73   13.41   -0.33    1.14
    half  slow  late       3.07    3.27   +0.20    1.09
    half  slow  early      6.72    5.31   -1.41    2.17
    largest port difference -4.74 ps (u_dmux/clk func slow early)

PASS: the spread is 2.17 ps at most against the 2.25 ps tolerance.

## Signoff

`make -C flow/chip signoff ARR=first RUN=base9 RECORD=1` (beside the trunk)
and `RUN=trunk15` (after the cross-check), each the whole configuration, in
the release checkout, whose partitions' own signoff runs had passed:

| check | `base9` | `trunk15` |
|---|---|---|
| slack | FAIL, 37 of 42 (setup in half mode, -337.9 ps) | PASS, 42 of 42 |
| clocks | PASS, 10 of 10 | PASS, 10 of 10 |
| mutants | PASS, 2 of 2 | PASS, 2 of 2 |
| levels | PASS, 3 of 3 | PASS, 3 of 3 |
| equiv, electrical, corners, grid, ir, power, gatesim, macros and the rest | PASS | PASS |
| drc | OPEN, 3 of 4 | OPEN, 3 of 4 |
| routing | OPEN, 3 of 4 | OPEN, 3 of 4 |
| lvs | OPEN, 6 of 7 | OPEN, 6 of 7 |
| parasitics | OPEN, 0 of 3 | OPEN, 0 of 3 |
| exceptions | OPEN, 2 of 3 | OPEN, 2 of 3 |
| verdict | SIGNOFF FAIL: 21 passed; failed: slack | SIGNOFF OPEN: 22 passed, nothing failed |

Every open item stands on its row in signoff/pending, with its reason. The
figures that both runs recorded in runs/signoff.csv are the ones already
there, value for value.

## Wall time

The run took 3 h 1 min from the clone to the end of `make full-first`,
with a 15-minute stop at the bundle: 1 h 23 min at cd69a41 (partitions,
views, the partitions' signoff, placement and the two stock runs) and
1 h 23 min at be97c52 (bundle, measurements, trunk, bars, guide check,
cross-check, both signoffs and the picture). The picture that
`make full-first` wrote, doc/chip-first-trunk.png, is byte-identical to
the committed one.

## Outcome

Release 1.3 is commit be97c52. From a clean checkout it reproduces every
first-chip figure of the README: `trunk15` meets 27 of 29 bars against
`base9` and misses setup WNS at func SS (+3.6 against +7.3 ps) and hold WNS
at func FF (+7.8 against +8.2 ps); its guide check fails (17 failures); its
cross-check against flat timing passes (2.17 ps against 2.25 ps); its whole
signoff ends OPEN with nothing failed, where the stock tree's fails setup
in half mode.

## Not run

The second chip (`make full`'s second half) was not part of this run; its
`trunk3` was signed off whole from the working checkout at the same time
(runs/chip-second.md). The netlist drop was not run.
