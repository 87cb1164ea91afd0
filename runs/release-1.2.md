# Release run of the first chip at c4aaf36 and 5cedbd8

## The run

The build folder of every earlier full-size run was gone, so the first
chip was built again from a clean checkout.

| item | value |
|---|---|
| checkout | a fresh clone of c4aaf36, build folder empty |
| command | `make -C flow -j3 partitions VARIANT=full CORES=5`, `make -C flow -j3 views VARIANT=full`, `make -j2 full-signoff-partitions full-first` (the first half of `make full`) |
| machine | 15 cores, 47 GB, shared with a CI rehearsal until 16:52 and later with engine runs and a second signoff |

| step | wall time | outcome |
|---|---|---|
| partitions | 47 min | built |
| views | 4 min | built |
| each partition's whole signoff | 36 min for the three | `tile-full`, `coder-full`, `dmux-full`: PASS, 26 passed each |
| placement, then `base9` and `rerun9` side by side | | `rerun9` finished; the kernel killed `base9`'s detailed router for lack of memory, with the CI rehearsal's two stock routers (about 10 GB each) beside it |
| `base9` again (`make full-base-base9 ARR=first`) | 87 min | finished |
| `make full-first` at c4aaf36 | 1 min | stopped at the bundle: `redo.sh: input trunk14 does not exist` |

`make full` at c4aaf36 cannot build a trunk. Its top Makefile named the
trunk run `TRUNK` on the sub-make's command line, and a command-line
variable reaches every sub-make, where it overrode flow/trunk's own `TRUNK`
(the folder of the trunk flow's scripts). The earlier releases never reached
this step through `make full`, since their runs after the stock runs were
made target by target. 8b78585 renames the variable `TRUNK_NAME`.

The checkout was then moved to 5cedbd8 (the rename, the spare-level engine
and the chip design files for each arrangement) and `make full-first` was
started again in it. The chip's RTL file had changed (its parameter defaults
now come from macros), so the placement was made again, and it wrote a
`3_place.odb` byte-identical to the one before (md5 8127d8bc...). The stamps
of `base9`, `rerun9` and the bundle were then current, and the run went on
to the trunk `trunk15`, the bars, the guide check, the cross-check and both
signoffs.

## Reproduction

| item | result |
|---|---|
| partitions' signoff | PASS, 26 passed each, as in runs/release-1.1.md |
| `base9` against `rerun9` | `5_2_route.odb` and `6_final.odb` byte-identical, so the rerun noise is 0.0 ps |
| stock measurement | skew 113.8 / 63.7 ps func and 525.9 / 291.2 ps half, trunk capacitance 346.9 fF, 3 DRC violations, as the README's `base9` |
| engine build of `trunk15` | change list byte-identical to the one that runs/engine-spread.md measured |
| `trunk15` in the release checkout against the run of runs/engine-spread.md | `5_2_route.odb` and `6_final.odb` byte-identical (5 threads here, 4 there) |

## Bars of `trunk15`

The measured skew is inside 0.9 B, so `make full` ran no refinement round
and kept `trunk15`. `tests/e2e/compare.py` against `base9`, with `rerun9`
as the rerun:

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

The guide check (`make -C flow/trunk check-trunk`) failed with 17 failures:
15 nets leave their guides and two are shorter than the engine's route
(`ctr_net_3299` -14.1%, `ctr_net_3326` -10.2%); both held nets held.

## Cross-check against flat timing

`make -C flow/crosscheck ARR=first RUN=trunk15`, flat timing of the whole
chip (140,730 leaf cells) against the measurement through the views:

    mode  corner view   measured    flat    diff  spread
    func  fast  late       4.81    5.21   +0.41    1.78
    func  slow  early      4.21    6.38   +2.17    2.17
    half  fast  early     13.73   13.41   -0.33    1.14
    half  slow  early      6.72    5.31   -1.41    2.17
    largest port difference -4.74 ps (u_dmux/clk func slow early)

The spread is 2.17 ps at most against the 2.25 ps tolerance, met in every
mode, corner and view. Signoff's setup slack equals the measurement's in
every scenario (3.55 ps at func SS).

## Signoff

`make -C flow/chip signoff ARR=first RUN=base9 RECORD=1`, the whole
configuration, ran in the release checkout beside the trunk:

    FAIL  slack        37 of 42 items passed
    SIGNOFF FAIL chip-first-base9 (not signed off): 21 passed; failed: slack;
      open: routing, drc, lvs, parasitics, exceptions

as in runs/release-1.1.md (the stock tree fails setup in half mode,
-337.9 ps).

The release checkout's own signoff of `trunk15` had not finished when this
record was written. The same database was signed off from the working
checkout of runs/engine-spread.md (`make -C flow/chip signoff ARR=first
RUN=trunk15 CORES=4 RECORD=1`, signoff 1.6d). Its `5_3_fillcell.odb`,
`6_final.odb` and `6_final.v` are byte-identical to the release
checkout's; the two GDS streams differ in 1,584 bytes, starting in the
header's date, and were not compared further.

    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    PASS  mutants      2 of 2 items passed, 4405 s
    OPEN  drc          3 of 4 items passed, 7200 s
    OPEN  parasitics, exceptions, routing, lvs (each on its pending row)
    FAIL  levels       0 of 3 items passed
            fail tile: no run of its own has judged this GDS
    SIGNOFF FAIL chip-first-trunk15 (not signed off): 21 passed; failed: levels

`levels` failed there only because the partitions' own signoff runs were
made in the release checkout and not in the working checkout; in the
release checkout, whose partition runs passed, `base9` passed it. The
figures of both runs are in runs/signoff.csv.

## Not run or not finished

The release checkout's signoff of `trunk15` and the placement picture at
the end of `make full-first`, the second chip (`make full`'s second half),
and the netlist drop.
