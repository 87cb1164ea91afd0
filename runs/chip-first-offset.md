# First chip: the registers' offset from the common target

## Rebuild

The machine had been replaced, so the first chip was built again from a
clean checkout of f1b026e: partitions (26 min), views, each partition's
whole signoff (PASS, 26 passed each), placement (`3_place.odb` md5
8127d8bc..., as in runs/release-1.2.md), then `base9`, `rerun9` and
`trunk15` side by side. `base9` and `rerun9` wrote byte-identical
`5_2_route.odb` and `6_final.odb`, and the bars of `trunk15` against them
are those of runs/release-1.2.md figure for figure: 27 of 29, with setup
WNS at func SS +3.6 against +7.3 ps and hold WNS at func FF +7.8 against
+8.2 ps.

## The offset in the model

The engine's report now lists the mean of the register-tree registers
against the common target (check `register offset`). On the first chip's
bundle:

| build | aim | func SS | func FF |
|---|---|---|---|
| `trunk15` (engine of main) | 18 ps (0.8 W) | +16.4 ps | -18.3 ps |
| `trunk16` | 3.75 ps (`--register-offset 0.005`) | +5.2 ps | -22.4 ps |

The register tree is 1.97 times as slow at SS as at FF (528.7 against
268.1 ps), the ports 1.79 times (512.3 against 286.4 ps), so a mean that
moves earlier at SS moves earlier at FF too. A variant that tried hairpins
of 5 to 40 um on register branches, to add delay that is less slow at SS,
reached +6.5 / -21.5 ps in twelve minutes of engine time against one, and
was dropped: at the drive strengths of the register tree, 40 um adds about
a picosecond.

## `trunk16`, routed

`make -C flow/trunk trunk ARR=first RUN=trunk16` with the tight aim,
measured against `base9` with `rerun9`:

| figure | `trunk16` | `trunk15` | stock `base9` |
|---|---|---|---|
| registers' late mean, func SS (ps) | 541.3 | 551.4 | 473.6 |
| ports' late arrivals, func SS (ps) | 521.9 to 526.8 | 523.4 to 527.9 | |
| registers' late mean, func FF (ps) | 281.3 | 284.8 | 281.8 |
| skew func SS / FF, half SS / FF (ps) | 4.9 / 5.6 / 7.0 / 14.1 | 5.6 / 5.1 / 6.7 / 13.7 | 113.8 / 63.7 / 525.9 / 291.2 |
| setup WNS func SS (ps) | +3.1 | +3.6 | +7.3 |
| hold WNS func FF (ps) | +4.9 | +7.8 | +8.2 |
| trunk capacitance at SS (fF) | 249.0 | 249.3 | 346.9 |
| bars | 27 of 29 | 27 of 29 | |

The registers came 10 ps earlier at SS and 3.5 ps earlier at FF, and both
missed bars moved the wrong way. The offset from the partitions is not
what sets them. With the measurement's session (one corner, the views,
extracted parasitics, 5% derate) the worst paths are:

    trunk15 func SS setup  stat_valid (input) -> read_address[5]/D     +3.6 ps
        launch: input delay 375.0 ps after the registers' late mean 550.8 ps
        capture: read_address[5]/CLK at 463.6 ps, early view
    trunk15 func FF hold   log_entry[3]/CLK -> u_stats/wd_in[3]        +7.8 ps
        launch 249.1 ps (early), capture u_stats at 298.1 ps (late), hold time 50.0 ps
    base9   func SS setup  u_tile0 -> gen_tile[0].u_stage_far.skid_data[29]/D   +7.3 ps
    base9   func FF hold   -> gen_chain[1].u_stage_end.m_data[30]/D              +8.2 ps

Neither trunk path crosses into a partition. Clock arrivals on `trunk15`
in the same session (ps):

| pin | func SS late | func SS early | func FF late | func FF early |
|---|---|---|---|---|
| `read_address[5]/CLK` | 530.3 | 463.6 | 283.8 | 249.3 |
| `log_entry[3]/CLK` | 563.2 | 491.0 | 284.5 | 249.1 |
| `u_stats/clk` | 548.0 | 482.6 | 298.1 | 263.2 |

The setup path's input delay counts from the registers' late mean (550.8 ps)
and its capture is the early view of a register 21.1 ps before that mean
(15.3 ps in the model), so it loses 87.2 ps to the clock. About 55 ps of it
is the derate's split of the insertion delay, which the trunk raises with
its registers: their late mean stands 77.8 ps above the stock tree's
(551.4 against 473.6 ps), since they are balanced to the partitions, and
5% on each side of that costs the input paths about 7.8 ps. The hold path
runs into the statistics memory, which stands 13.6 ps after `log_entry[3]`
at FF (6.8 ps in the model) and takes a 50 ps hold time. Both follow where
single registers stand in the window and the engine's error on them (design
review rows T2 and T3), not the mean's offset from the partitions. The hold
end point is also where the post-route hold step leaves it: it repaired 29
endpoints to its 10 ps margin on the parasitics it read, and the
incremental route that followed moved them to +7.8 ps. The stock run ends
the same way at +8.2 ps.

## `trunk17`: the window of the design review's T2 fix

Row T2 of the design review asks for W to be signoff's limit less the
measured error on register arrivals, 16.5 ps, until refinement corrects
register arrivals. `trunk17` was built with `--register-window 0.022`
(`make -C flow/trunk trunk ARR=first RUN=trunk17
ENGINE_OPTIONS="--register-window 0.022"`). In the model `read_address[5]`
moved from 15.3 ps before the mean to 3.1 ps before it at SS, and the
memory from 6.8 to 11.5 ps after `log_entry[3]` at FF. Its own check
`register offset` failed, since the mean stood 19.9 ps after the target at
SS against the smaller W.

| figure | `trunk17` | `trunk15` | stock `base9` |
|---|---|---|---|
| register window, func SS late (ps) | -13.4 / +15.3 | -27.8 / +19.4 | -42.7 / +47.1 |
| skew func SS / FF, half SS / FF (ps) | 6.2 / 4.9 / 6.5 / 13.5 | 5.6 / 5.1 / 6.7 / 13.7 | |
| setup WNS func SS (ps) | +3.4 | +3.6 | +7.3 |
| hold WNS func FF (ps) | +0.9 | +7.8 | +8.2 |
| trunk capacitance at SS (fF) | 249.3 | 249.3 | 346.9 |
| bars | 27 of 29 | 27 of 29 | |

The measured window halved, and the read-address path left the top of the
list, but the next input path took its place: `out_ready` to
`log_entry[3]/D` at +3.4 ps, captured at 490.6 ps (early view) against the
late mean of 555.8 ps. Hold at FF fell to +0.9 ps on `u_stats/wd_in[0]`, as
the model had moved the memory later. Input paths lose the derate's split
of whatever insertion delay the registers carry, about 52 ps here against
47 ps with the stock tree, so while the registers stand at the partitions'
latency a narrower window moves the miss from one input path to the next.

The main engine keeps the old aim of 0.8 W as the default of
`--register-offset`, so `make full` still builds `trunk15`; the check and
the option stay.

## Signoff of `trunk15`

`make -C flow/chip signoff ARR=first RUN=trunk15 CORES=3 RECORD=1`, the
whole configuration, in the same checkout as the partitions' own signoff
runs:

    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    PASS  mutants      2 of 2 items passed, 3734 s
    PASS  levels       3 of 3 items passed
    OPEN  drc          3 of 4 items passed, 4294 s (V1.M2.EN.2 at the held nets' taps)
    OPEN  routing      3 of 4 items passed (Rect_Only on M5, ctr_net_3297)
    OPEN  lvs, parasitics, exceptions (each on its pending row)
    SIGNOFF OPEN chip-first-trunk15 (not signed off): 22 passed; open: routing, drc, lvs, parasitics, exceptions

No check failed. The 22 that passed are size, structure, design,
crossings, placement, electrical, slack, grid, rtl, equiv, corners, power,
bench, coverage, ir, constrained, clocks, sdc, macros, gatesim, mutants and
levels. The recorded figures equal those of runs/signoff.csv.

## Not run

Refinement, the cross-check and signoff were not run on `trunk16` or
`trunk17`.
