# First chip on the mended RTL: partitions, base10, rerun10, trunk19

The test chip's partitions and the first chip were laid out again from the
mended RTL (runs/chip-reset-mends.md), with an empty build folder on a new
machine (15 cores, 47 GB), on 2026-12-25. The tile and the dmux were hardened
from 28ac02b, whose tile and dmux RTL and flows are those of main, and the
coder from 0a3ebdf. Views, placement, the stock runs and the trunk ran at
395119a (its RTL and flow are those of the landing commit):

    make -C flow tile dmux coder VARIANT=full
    make -C flow -j3 views VARIANT=full
    make -j2 full-signoff-partitions full-first

`make full-first` names the runs `base10`, `rerun10` and `trunk19`.

## Partitions

Each passed its whole signoff with 26 checks, the static drop judged against
the partitions' share of 1% (doc/chip.rst, Power grid).

| partition | cells after synthesis | setup slack at SS | hold slack at FF | static drop |
|---|---|---|---|---|
| tile | 25,815 | +21.0 ps | +14.9 ps | 0.30% |
| coder | 8,331 (8,484 before the mend) | +12.3 ps | +16.4 ps | 0.31% |
| dmux | 8,079 | as before (runs/signoff.csv) | as before | 0.99% |

The tile's and the dmux's recorded figures came out equal to the previous
layout's. The first hardening of the mended coder (at 64b1039) failed its
signoff on setup by 9.6 ps at SS, from the output memory's count through the
emit decision to the packer. Taking the full flag from the count's top bit
(0a3ebdf) cleared it. On the way the reduced chip's power grid stopped on a
rail channel above the statistics memory, which is now placed on a row
boundary (395119a).

## Stock runs and trunk

`base10` and `rerun10` routed byte-identical (`6_final.odb` md5 14cf86fc...),
so the rerun noise is 0.0 ps. Placement `3_place.odb` md5 0a2c6d58....

The engine built `trunk19` in 85.3 s on one thread, with common targets of
515.5 ps at SS and 287.6 ps at FF, 6 stages and every check of the build met
(change list md5 22459fd1...). Its skew was inside 0.9 B, so no refinement
round ran. `tests/e2e/compare.py` against `base10` with `rerun10`:

    skew func slow        met     11.5 ps (bound 22.5, stock 125.5)
    skew func fast        met     10.5 ps (bound 22.5, stock 78.9)
    skew half slow        met     9.5 ps (bound 22.5, stock 521.6)
    skew half fast        met     12.5 ps (bound 22.5, stock 290.4)
    stages func           met     [6] (stock [4, 5, 7, 9])
    stages half           met     [6] (stock [4, 5, 7, 9, 17])
    hold_wns func fast    met     10.1 ps (stock -17.5, noise 0.0)
    setup_wns func slow   met     -9.2 ps (stock -81.9, noise 0.0)
    setup_wns half slow   met     -9.3 ps (stock -327.1, noise 0.0)
    drc                   met     3 (stock 3)
    trunk capacitance     met     243.0 fF vs stock 340.3 fF, 28.6% less
    bars: 29 passed, 0 failed

| figure (late view, func) | stock `base10` | `trunk19` |
|---|---|---|
| port arrival mean, SS / FF | 461.2 / 279.2 ps | 517.5 / 295.1 ps |
| registers min / mean / max, SS | 421.9 / 499.0 / 557.4 ps | 503.6 / 525.2 / 539.9 ps |
| registers min / mean / max, FF | 226.8 / 297.1 / 353.1 ps | 261.2 / 283.3 / 299.8 ps |

Setup at SS is negative on both databases. The worst path is the same top
path in both modes: `out_ready` to `log_entry[8]` of the statistics logger,
-9.15 ps in the signoff timing of `trunk19`, 8 endpoints missing by 37.1 ps in
all. Its budget counts half a period from the registers' mean late arrival
(525 ps at SS), while the capturing flop's early, derated arrival stands at
447 ps, and hold repair for the port's zero minimum input delay put two
buffers (71 ps) on the path. The stock tree misses the same kind of path by
81.9 ps. On the previous layout this path closed with +4.3 ps on `trunk18`.

## Checks

- Guide check (`make -C flow/trunk check-trunk`): FAIL, 11 lines, ten nets off
  their guides (`ctr_net_3650` at 342 sample points on M4, `ctr_net_3626` at
  121 on M7) and `ctr_net_3389` 14.9% short of the engine's length.
- Cross-check against flat timing: FAIL, the spread of port differences is
  2.33 ps against the tolerance of 2.25 ps at SS in the early view (largest
  difference -4.84 ps at `u_dmux/clk`); flat skew 11.56 ps at most, inside the
  bound. Flat timing gives setup -1.63 ps and hold -0.75 ps at func SS, where
  signoff with the views gives -9.15 and +10.78 ps.
- Whole signoff of `base10` and `trunk19`: see the section below.

## Whole signoff

`base10` (stock tree), `signoff run signoff/chip.toml -D arrangement=first -D
run=base10`: FAIL, 19 passed; failed mutants, slack and clocks; open
routing, drc, lvs, parasitics and exceptions on their pending rows.

| check | `base10` |
|---|---|
| slack | setup -81.9 ps at func SS (`pix_valid[0]` to `u_stage_far` of tile 0) and -327.1 ps at half SS (`coder_up` to the coders' output stages), hold -17.5 ps at func FF and -26.0 ps at half SS |
| clocks | port skew 51.5 ps at SS against 37.5 ps (75 of 346 port registers over) |
| ir | 2.68% at most, inside the top's share of 4% |
| mutants | 24 of 30 caught (80%, 85% needed), control logic 16 of 20 |

The mutants come from the RTL and its benches, so `trunk19` draws the same
ones. Of the six survivors of the main draw, three sit in the dmux's inputs 2
and 3, which the first chip leaves unused, and one is the top bit of the
frame count of coder 1, which no frame backlog reaches. Signoff proved the
earlier survivors of unused inputs equivalent, but skips that proof on this
RTL with "the design is too large". Of the other two, the coder output
memory's address bit 6 is caught by the chip bench's new `backlog` test
(e511b20, tried on a copy of the RTL with that bit held at 0: 23 errors).
The dmux's flush end pointer (`end_ptr` with `write_ptr[0]` held at 0) is not
caught: `backlog_reset` makes flushes with whole frames staged, but the bench
excuses every frame of a burst that a coder reset meets, so a frame damaged
at the flush goes by.

`trunk19`, `signoff run signoff/chip.toml -D arrangement=first -D
run=trunk19`: FAIL, 20 passed; failed slack and mutants; open routing, drc,
lvs, parasitics and exceptions on the same pending rows as `base10`.

| check | `trunk19` |
|---|---|
| slack | setup -9.15 ps at func SS and -9.28 ps at half SS, `out_ready` to `log_entry[8]`, 8 endpoints; hold +10.1 ps |
| clocks | PASS, 10 of 10 |
| ir | 2.67% at most, inside the top's share of 4% |
| mutants | 24 of 30 caught, the same draw as `base10` |

Both signoffs ran with the chip bench of 0a3ebdf, before the tests of e511b20.
Neither was run again with them.

## Netlist drop's partitions

`make drop-partitions` hardened the drop's coder and dmux from the mended RTL
at fb844fd, where the drop's coder takes the mended first version's die,
54.374 um square, wrote their views and ran their whole signoffs:

| partition | verdict | failed |
|---|---|---|
| coder-drop | FAIL, 25 passed | setup -35.3 ps at func SS, `m_ready` to `output_buffer.queue[0][3]`, 37 endpoints (the drop had +0.1 ps before the mend) |
| dmux-drop | FAIL, 25 passed | static drop 1.58% on VSS against the partitions' share of 1% |

The drop coder's fixed die had stayed at the previous first version's 54.493
um, so its right-edge pins stood 0.119 um off the mended first version's and
the views' footprint check stopped. Both misses are on signoff/pending. The
dropped chip's placement and stock runs were started and were not finished
in this session.
