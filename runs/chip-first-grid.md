# First chip: bump-fed grid, post-route hold repair, runs base8, rerun8 and trunk10

## Cause of the VDD drop

The release run's signoff failed `ir` on both trees with 23.3 to 23.6% of
VDD drop in the middle of `u_tile2` (runs/release-1.0.md). Signoff 1.6d adds
each hardened partition's power from its own signoff run to every copy, and
the partitions' whole runs on this machine give 15.37 mW (tile), 11.73 mW
(coder) and 13.26 mW (dmux), about 98 mW for the first chip against 8 mW of
top-level cells. The earlier records (3.4 to 3.7%) counted the top's cells
only. The chip's supply pins were 84 small M6 shapes on the left and right
die edges, so the whole current ran along the 0.288 um M6 straps (1.32
ohm/um at signoff's 0.38 ohm a square) from both edges. For one of the 42 VDD
straps, 3.6 mA spread over 369 um gives I R / 8 of about 0.2 V at the middle.

## Changes

| file | change | reason |
|---|---|---|
| flow/chip/pdn.tcl | M8 and M9 straps, 1.6 um wide at a 25 um pitch, connected to M7 and to each other | a bump mesh over the die |
| flow/chip/bumps.tcl, flow/chip/Makefile, signoff/chip.toml | bump sites written from the placed database (one a rail every 50 um, 40 each for VDD and VSS) and included as signoff's `power.sources` | the chip is fed from area bumps, not from edge pins |
| flow/chip/macros.tcl | the row at y = 0 removed before taps | its VSS rail lay half outside the die and reached no via (343 to 345 pins cut off) |
| flow/chip/config.mk | `IO_PLACER_V = M3` | the pin `cfg_addr[5]` on M5 overlapped a VSS strap at the top edge (a short and two M5.AUX.3 markers) |
| flow/chip/route.tcl | `repair_design -slew_margin 10 -cap_margin 10` on global-route parasitics | extraction read input slews at SS up to 4.8% over Liberty's 320 ps |
| flow/chip/eco_hold.tcl, route.tcl | hold repair on extracted parasitics after detailed routing, both modes, 10 ps margin, then incremental global and detailed routing and a new extraction | see below |

Every change is in the shared flow, so both trees got it.

## Runs

On the new placement (`make -C flow/chip place ARR=first CORES=4`), with the
partitions and views of this session's rebuild from a clean build folder:

    make -j2 full-base-base8 full-base-rerun8 CORES=5
    make -C flow/trunk trunk ARR=first RUN=trunk10 CORES=5
    make -C flow/trunk refine ARR=first RUN=trunk10 ROUND=1 CORES=5

The engine and Tcl package are those of main at d0d8423. `trunk10`
measured 24.4 ps of skew at half SS (early view), over B, so one refinement
round was made, `trunk10-r1`. `base8` and `rerun8` wrote byte-identical
databases.

### Before the post-route hold repair

`tests/e2e/compare.py` on `trunk10-r1` against `base8`: 27 of 29 bars.

| bar | trunk10 | trunk10-r1 | base8 |
|---|---|---|---|
| skew func SS / FF (ps) | 13.0 / 15.2 | 17.9 / 8.5 | 113.8 / 67.2 |
| skew half SS / FF (ps) | 24.4 / 19.7 | 10.1 / 14.3 | 522.2 / 287.5 |
| setup WNS func SS (ps) | +7.1 | +9.0 | +5.5 |
| hold WNS func SS / FF (ps) | +13.5 / +8.9 | +9.2 / +8.3 | +9.3 / +1.2 |
| setup WNS half SS (ps) | +7.1 | +8.9 | -338.7 |
| hold WNS half SS / FF (ps) | -27.6 / -28.1 | -28.4 / -29.2 | -18.8 / -37.9 |
| trunk capacitance at SS (fF) | 243.4 (29.6% less) | 288.0 (16.7% less) | 345.8 |
| router DRC violations | 3 | 3 | 3 |

The two misses of `trunk10-r1` were hold at func SS (+9.2 against +9.3 ps)
and hold at half SS (-28.4 against -18.8 ps). The half miss is one path,
`u_div` to `phase_q`, both clocked by `clk`: the divider flop stands two
buffers from the root (111 ps at SS), `phase_q` on the register tree
(579 ps), and 17 hold buffers were not enough. On the database after global
routing the same path read +56 ps with the estimate, so the flow's last hold
repair never saw it. The extractor gave `u_div/CLK` 40 ps less than the
estimate.

### After the post-route hold repair

`flow/chip/eco_hold.tcl` was run on the routed databases of `base8`,
`rerun8` and `trunk10-r1` as it now runs at the end of `route.tcl`. A
first try on a copy of `trunk10-r1` with a 5 ps margin closed half hold
(+9.2 / +3.9 ps) with 86 buffers and kept 3 DRC violations, but left func
hold at SS at +9.2 ps, so the margin was set to 10 ps.

The ECO of `base8` was killed by the kernel for lack of memory 20 minutes
into its detailed routing (12 GB, while the second chip's baseline, two
signoff runs and the other ECO shared the machine), so the stock tree's
figures after the ECO come from `rerun8`, whose database was byte-identical
before it. `base8` keeps its figures from before the ECO.

| step | trunk10-r1 | rerun8 |
|---|---|---|
| hold endpoints found on extracted parasitics | 162 (both modes, two-corner session) | 16 |
| hold buffers inserted | 104 | 9 (RSZ-0064: not all within margin) |
| nets routed again | 92 | 21 |
| detailed route | 3 violations left | 3 violations left |

| bar | trunk10-r1 after ECO | rerun8 after ECO | base8 before ECO |
|---|---|---|---|
| skew func SS / FF (ps) | 17.9 / 8.5 | 113.8 / 63.2 | 113.8 / 67.2 |
| skew half SS / FF (ps) | 11.4 / 14.9 | 527.5 / 291.9 | 522.2 / 287.5 |
| stage counts | 6 | 3 to 8, and 3 to 16 | 3 to 8, and 3 to 16 |
| setup WNS func SS / FF (ps) | +9.0 / +176.8 | +6.1 / +146.2 | +5.5 / +147.6 |
| hold WNS func SS / FF (ps) | +10.1 / +9.9 | +7.4 / +7.2 | +9.3 / +1.2 |
| setup WNS half SS (ps) | +9.0 | -339.2 | -338.7 |
| hold WNS half SS / FF (ps) | +10.1 / +9.9 | -23.0 / -41.6 | -18.8 / -37.9 |
| trunk capacitance at SS (fF) | 290.3 | 347.1 | 345.8 |
| router DRC violations | 3 | 3 | 3 |

`tests/e2e/compare.py` gives 29 of 29 bars for `trunk10-r1` against either
stock database (noise taken as 0.0 ps, as `base8` and `rerun8` were
identical before the ECO): trunk capacitance 16.4% less than `rerun8` and
16.1% less than `base8`. The refinement round costs capacitance: `trunk10`
had 243.4 fF (29.6% less), and its padding for the coders' divided branch
in half added 45 fF. The ECO made the stock tree's func hold at SS and half
hold worse, since the rerouted nets read slower on the new extraction.

The guide check (`make -C flow/trunk check-refine ARR=first RUN=trunk10
ROUND=1`) fails on 24 nets that leave their guides (32 on `trunk8`), and
`ctr_net_3331` is 41.4% shorter than the engine's route; both held nets
held. The cross-check against flat timing was not run on these databases.

## Signoff

`grid` and `ir` on `trunk10` before refinement (`make -C flow/chip signoff
ARR=first RUN=trunk10 ONLY=grid,ir`) passed with the bumps as sources:

    drop/VDD 2.521 % (at most 5), 17.6 mV at u_dmux (322.973, 111.927)
    drop/VSS 2.6733 % (at most 5), 18.7 mV at u_dmux (322.802, 111.927)
    connected/VSS 0 pins and shapes are cut off

`base8`, before the post-route hold step, had a whole run (`make -C
flow/chip signoff ARR=first RUN=base8 CORES=4`):

    SIGNOFF FAIL chip-first-base8 (not signed off): 18 passed; failed: grid, routing, ir, drc, lvs, slack, electrical, record; open: parasitics, exceptions

Its grid, routing, ir, drc, lvs and electrical failures were only pending
rows under which nothing failed any more: the bottom row's VSS, the
`cfg_addr[5]` short and its two M5.AUX.3 markers, and the slew at SS are
gone. Those rows were removed. Its slack fails on the stock tree's half mode
(setup -338.7 ps at SS, hold -18.8 ps at SS and -37.9 ps at FF), now listed
for `base8`, and record has no row for the chip (listed). The drc deck left
only the two V1.M2.EN.2 markers at the held nets' tap cells, which were
pending before.

`trunk10-r1` after the post-route hold step was judged with every check that
the step can change, and drc in a run of its own:

    make -C flow/chip signoff ARR=first RUN=trunk10-r1 ONLY=equiv,gatesim,placement,grid,routing,power,ir,lvs,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,macros CORES=4
    SIGNOFF FAIL chip-first-trunk10-r1 (not signed off): 12 passed; failed: clocks; open: routing, lvs, parasitics, exceptions

| check | trunk10-r1 | line |
|---|---|---|
| slack | pass, 42 of 42 | every mode and corner, setup and hold |
| electrical | pass | no pin over slew or capacitance at any corner |
| grid, ir | pass | VDD and VSS within 5% from the bumps |
| equiv, placement, power, gatesim, macros, corners, sdc, constrained | pass | |
| clocks | fail | `slew/func/TT` and `slew/half/TT`: 62.8 ps against 60 ps on 3 of 1,750 register clock pins (`gen_coder[0].u_stage_in.skid_data[18]`), now a pending row |
| routing, lvs, parasitics, exceptions | open | the three Rect_Only markers at `u_coder1`'s clock pin, the tiles' L taps, the held nets' special wires and half.sdc:18-19, as before |

The drc run on `trunk10-r1` after the step (`ONLY=drc`, 6,509 s on the
shared machine) is open on the same two V1.M2.EN.2 markers at the held nets'
tap cells as `base8`, which are pending, and nothing else:

    OPEN  drc          3 of 4 items passed, 6509 s
        note: the deck ran on 171 of the die's 851 windows; --seed draws others

Not run on `trunk10-r1` after the step: mutants, bench, coverage, design,
crossings and rtl, which judge the RTL and its benches and which the ECO
does not touch (mutants passed in the run before the step, in 3,664 s), and
the cross-check against flat timing.
Neither run used --record. runs/signoff.csv holds the records of the three
partitions' whole runs of this session's rebuild, written by `signoff run
--record`.

## The register-window engine on this placement

The engine of the branch that centres the register window on the port-path
registers, states the 37.5 ps limit and bounds the registers' offset from the
common target (design review T1, T3, T4 and T8) was run on the same
placement as `trunk11`. Its build failed its own register offset check
(-38.8 ps at FF against W = 16.5 ps) and the register slew at typical of
`u_div/CLK` (83.6 ps), drove the tile ports with 145 to 156 ps of slew at SS,
and measured 23 of 29 bars: setup at func SS -25.9 ps, hold at func FF
-17.7 ps and a trunk capacitance of 336.6 fF (2.7% less than the stock
tree). The registers' mean rose to 606.5 ps at SS (571.6 ps in `trunk10-r1`),
which costs the input paths setup as on `trunk6-r1`. That engine was not
merged, and the review rows stay open.
