# Cross-check of the measurement on the first chip

The first chip's trunk run `trunk3` (runs/trunk-first.md, flow of commit
1157aa3) was measured by `calamansi::measure` and compared with flat timing of
the whole chip (top netlist written from the routed database, the seven
partitions' routed netlists and SPEF) and with signoff's timing, using the
cross-check scripts of commit 27034bd:

    make -C flow/trunk measure-trunk ARR=first RUN=trunk3
    make -C flow/crosscheck ARR=first RUN=trunk3 -j2 CORES=2

Flat timing linked 150,330 leaf cells and took 59 to 67 s a mode and corner.
The comparison passes (`build/crosscheck/first/trunk3/crosscheck.txt`):

| mode | corner | view | skew measured | skew flat | spread of port differences |
|---|---|---|---|---|---|
| func | slow | late | 13.49 | 13.43 | 0.66 |
| func | slow | early | 15.16 | 15.00 | 1.36 |
| func | fast | late | 5.54 | 6.03 | 0.78 |
| func | fast | early | 4.18 | 3.66 | 0.59 |
| half | slow | late | 21.69 | 22.19 | 0.66 |
| half | slow | early | 14.57 | 15.00 | 1.36 |
| half | fast | late | 7.64 | 7.75 | 0.78 |
| half | fast | early | 4.18 | 3.66 | 0.59 |

The largest port difference is -4.86 ps (`u_dmux/clk`, func slow early), and
the largest spread 1.36 ps against the tolerance of 0.10 B = 2.25 ps. Flat
timing puts half at SS 0.5 ps above the measurement, at 22.19 ps, still
inside the bound of 22.5 ps.

Signoff's top-level setup and hold equal the measurement's in every mode and
corner (func SS setup -23.52 and hold -1.27 ps, half SS setup -42.51 ps, FF
hold -9.42 ps), and its mean register arrival equals flat timing's (clk
654.87 ps at SS). Its own port-register skew is 25.9 ps at SS and 27.1 ps at
FF against its limit of 37.5 ps. Flat hold is 30 ps worse than signoff's
(func SS -31.72 against -1.27 ps), on paths that signoff times through the
partitions' views, as on the reduced chip. A later look at the same paths
(runs/views.md) found that the -31.72 ps path runs from the chip input
`pix_valid[1]` to a top register, and that the 30 ps come from its input
delay, which counts from the register nearest the mean clock arrival. Flat
timing takes that mean over the partitions' registers as well. The views were
optimistic too, on `trunk6-r1` by 13.5 to 15.8 ps for hold through the
partitions' outputs.

The signoff run was `--only timing` on the cross-check's copy of
signoff/chip.toml (corners SS and FF). It ended SIGNOFF FAIL, as the
cross-check expects of a partial configuration: the copy has no typical
corner for the slew check, and the configuration gives `clk_half` no
`[[timing.clock]]` entry of its own, so its 1.5 ns period fails the sdc check.
The chip's full signoff run was not made.

## The refined final run

The same cross-check on run `trunk6-r1` (`make -C flow/crosscheck ARR=first
RUN=trunk6-r1 -j2 CORES=2`, scripts of commit 86bb6b2) passes
(`build/crosscheck/first/trunk6-r1/crosscheck.txt`):

| mode | corner | view | skew measured | skew flat | spread of port differences |
|---|---|---|---|---|---|
| func | slow | late | 8.96 | 8.41 | 0.66 |
| func | slow | early | 12.60 | 12.09 | 1.52 |
| func | fast | late | 7.49 | 7.53 | 0.79 |
| func | fast | early | 5.89 | 5.36 | 0.60 |
| half | slow | late | 16.25 | 16.89 | 0.66 |
| half | slow | early | 8.41 | 7.50 | 1.52 |
| half | fast | late | 8.43 | 8.42 | 0.79 |
| half | fast | early | 5.89 | 5.36 | 0.60 |

Flat timing linked 148,329 leaf cells in 57 to 59 s a scenario. The largest
port difference is -4.94 ps (`u_dmux/clk`, func slow early) and the largest
spread 1.52 ps. Signoff's top-level slack equals the measurement's in every
mode and corner (func SS setup -37.71 and hold +15.11 ps, FF hold -5.65 ps,
half FF hold -13.94 ps), and its port-register skew is 27.79 ps against its
limit of 37.5 ps.

## `trunk8` on the rebuilt views

`make -C flow/crosscheck ARR=first RUN=trunk8 CORES=4` (commit 85ae675, the
netlist from the closing step) fails its tolerance:

| mode | corner | view | skew measured | skew flat | spread of port differences |
|---|---|---|---|---|---|
| func | slow | late | 5.89 | 5.61 | 1.41 |
| func | slow | early | 9.51 | 7.47 | 2.69 |
| func | fast | late | 8.91 | 8.91 | 1.83 |
| func | fast | early | 9.93 | 9.30 | 1.44 |
| half | slow | late | 5.16 | 5.61 | 1.41 |
| half | slow | early | 10.87 | 8.83 | 2.69 |
| half | fast | late | 14.29 | 14.28 | 1.83 |
| half | fast | early | 16.40 | 15.77 | 1.44 |

Flat timing linked 141,005 leaf cells in 56 to 74 s a scenario. The largest
port difference is -4.76 ps (`u_dmux/clk`, func slow early) and the largest
spread 2.69 ps against the tolerance of 0.10 B = 2.25 ps. In the slow early
view the partitions' latency tables read 3.2 to 4.6 ps above flat timing,
3.2 to 4.0 ps on the coders and the dmux and 4.2 to 4.4 ps on the tiles, and
the trunk part of the difference spreads over 2.2 ps (-1.07 to +1.15 ps),
where flat timing sees a larger port slew than the views' pin loads give
(57.7 against 51.9 ps at `u_tile0/clk` in the late view). The spread was
1.52 ps on `trunk6-r1` with the earlier views. Signoff's slack equals the
measurement's in every mode and corner (func SS setup +3.79 and hold +25.56
ps, FF hold +12.85 ps). Flat setup at func SS reads -31.35 ps, which was not
traced to its path here; flat input budgets count from a mean that includes
the partitions' registers (see above).
