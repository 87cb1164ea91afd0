# Release 1.0: the first chip from a clean checkout

## The run

| item | value |
|---|---|
| commit | 7f37bbf (the release commit) |
| checkout | a fresh clone of that commit, build folder empty, nothing reused from an earlier build |
| command | `make full CORES=5` under `/usr/bin/time -v` |
| machine | 15 cores, 47 GB, otherwise idle |
| wall time | 1:50:27 (user 50,697 s, system 3,492 s, 817% CPU) |
| peak resident memory of one process | 12.3 GB |
| exit status | 0 (the steps that end in a known miss are marked `-` in the Makefile and are listed below) |

It built the three partitions and their views (slow, fast and typical), the
first chip's placement, the stock runs `base7` and `rerun7`, each partition's
whole signoff, the bundle, the trunk `trunk8` (no refinement round was due:
its measured skew is inside the engine's 9.0 ps aim at build), the bars, the
guide check, the cross-check against flat timing, the whole chip signoff of
`trunk8` and of `base7`, and the placement picture.

## Figures against the README at 7f37bbf

Every bar figure printed by `tests/e2e/compare.py` is the README's, to the
digit: 29 of 29 bars met.

    skew func slow        met     9.5 ps (bound 22.5, stock 126.4)
    skew func fast        met     9.9 ps (bound 22.5, stock 80.2)
    skew half slow        met     10.9 ps (bound 22.5, stock 532.2)
    skew half fast        met     16.4 ps (bound 22.5, stock 307.1)
    stages func           met     [6] (stock [4, 5, 6, 9])
    stages half           met     [6] (stock [4, 5, 6, 9, 17])
    setup_wns func slow   met     3.8 ps (stock -16.1, noise 0.0)
    hold_wns func fast    met     12.8 ps (stock -20.3, noise 0.0)
    setup_wns half slow   met     3.7 ps (stock -394.5, noise 0.0)
    hold_wns half fast    met     12.8 ps (stock -59.5, noise 0.0)
    drc                   met     3 (stock 3)
    trunk capacitance     met     246.6 fF vs stock 333.2 fF, 26.0% less
    bars: 29 passed, 0 failed

| figure | README | release run | difference |
|---|---|---|---|
| bars | 29 of 29 | 29 of 29 | none; stock half SS skew reads 532.2 ps against 532.3 ps in the README |
| engine | 6 stages, targets 559.9 / 316.6 ps, 88.7 s | 6 stages, targets 559.9 / 316.6 ps, 89.5 s | run time only |
| register window, late view, func SS | min 513.7, mean 551.2, max 579.5 ps | the same | none |
| guide check | 32 nets leave their guides, `ctr_net_3303` -19.3%, `ctr_leafnet_2236` -49.4%, both held nets held | the same | none (known miss) |
| cross-check | spread 2.69 ps against 2.25 ps at func and half SS early | the same, 1.41 to 1.83 ps elsewhere | none (known miss) |
| partition signoff | each partition 26 passed, record failed | `tile-full`, `coder-full`, `dmux-full`: PASS, 26 passed, record not applicable | record no longer fails |
| chip signoff `trunk8` | PARTIAL, 16 passed, no failed check | FAIL: 19 passed; failed ir; open grid, routing, drc, lvs, parasitics, electrical, exceptions | more checks pass; ir now fails (below) |
| chip signoff `base7` | FAIL on slack | FAIL: 17 passed; failed ir; slack open against its pending row, with the same misses (setup func SS -16.1 ps, hold func FF -20.3 ps, half setup SS -394.5 ps) | ir now fails |

## The one new miss: static IR drop on VDD

Both databases now fail `ir`: VDD drop 23.26% (`trunk8`) and 23.59% (`base7`)
against at most 5%, 163 and 165 mV at the same point inside `u_tile2`
(162.665, 162.681). The records of runs/signoff-first.md read 3.43% and 3.73%
for the same check on earlier databases of the same flow. The place is the
same in both trees, so the trunk does not cause it. Its cause was not looked
for in this session: what changed between those runs and this one (the
partitions rebuilt from a clean checkout with the typical views, the signoff
version 1.6d's power model) has not been separated. It is listed in the
known issues. The VSS half stays an error, as before, as long as the bottom
row's VSS rail is cut off (343 pins, the grid check).

## What the release does not meet

- Chip signoff: neither database is signed off (ir fails; grid, routing,
  drc, lvs, parasitics, electrical and exceptions are open with their
  reasons in signoff/pending).
- The guide check on the first chip (32 nets) and the cross-check spread
  (2.69 ps against 2.25 ps): known misses, unchanged.
- The reduced chip's bars in CI (23 of 29) and its guide checks: known misses.
- The second chip is not placed.
