# First chip: calamansi trunk

The trunk was built on the frozen placement of the first chip
(`build/chip/first/3_place.odb`, runs/chip-first.md) and taken through the
same post-placement flow as the stock baseline (`flow/chip/finish.tcl`).

    make -C flow/trunk trunk ARR=first RUN=trunk CORES=6 ENGINE=<engine of 254928e>
    make -C flow/trunk measure-trunk ARR=first RUN=trunk

The engine binary was built from commit 254928e. The flow and Tcl package
were those of commit 01a1b92 for export, apply, repair, routing and the
measurement, and the guide check ran again with `flow/trunk/check.tcl` of
commit 51c9a89 (below).

## Engine

`calamansi-cts build` read the bundle in 22.4 s and met every check of the
build. It kept the attempt with 8 stages on every port path in both modes and
a worst spread of 7.25 ps against its own target of 9.0 ps. Common targets
were 606.3 ps at SS and 332.0 ps at FF. The 1,750 top-level registers were
brought to the target within -30.2 to +41.8 ps at SS and -25.5 to +4.4 ps at
FF. It placed 123 cells and 129 nets (25,533 change-list lines with guides).

## Repair and routing

| step | figure |
|---|---|
| setup before repair, estimate | 189 endpoints, WNS -292.1 ps (`u_coder1/m_ready`) |
| hold before repair, estimate | 411 endpoints, WNS -80.6 ps |
| repair | 7 buffers and 352 resizes for setup, 583 hold buffers |
| after repair, estimate | setup WNS -47.8 ps, hold WNS +13.2 ps |
| detailed route | 14 min on 6 threads, 3 violations left |

The first attempt of this run stopped in hold repair (RSZ-0060 after 2,944
buffers, 964 endpoints, WNS -178 ps). Its placement estimate timed the trunk's
clock wires with the platform's average clock figures (51 ohm/um), nearly
three times the resistance of the M6 and M7 the trunk is routed on, and put the
registers 94 ps later than the engine at FF. The trunk's repair now estimates
clock wires with the bundle's own M6 and M7 figures (flow/trunk/cts_hook.tcl),
as the stock branch sets M5 for its own tree.

## Guide check

`calamansi::check_guides` failed. Of 149 trunk and leaf nets, 32 leave their
guides at 1 to 5 sample points, mostly on M2 and M3 within reach of a
register's pin, and 2 short nets (468 and 414 DBU routed against 1,095 and
1,191 modelled) are outside the length allowance. The held nets `phase_en` and
`rst_coder_sync_n` equal their start. The first check also flagged the
trunk's own nets as held nets without a start; it now takes the held nets from
the bundle's manifest.

## Measurement

From the routed database and a fresh extraction, one OpenROAD process a mode
and corner (`build/chip/first/trunk/measure/measure.txt`):

    scenario      skew   late  early  mixed  stages  trunk viol  setup wns/tns      hold wns/tns
    func/slow     18.3   14.3   18.3   99.7  8                0      8.8       0.0     -5.4      -8.0
    func/fast     12.1   12.1    9.7   56.1  8                0    147.7       0.0     -7.1     -16.1
    half/slow     22.7   14.2   22.7  104.1  8                0      8.8       0.0   -440.5    -448.6
    half/fast     15.0   13.8   15.0   61.3  8                0    147.7       0.0   -242.0    -258.1

    capacitance at slow   nets  wire fF   pin fF  total fF
    trunk                       26     125.0     81.9     207.0
    leaf                       127     497.3    879.1    1376.4

    router DRC violations: 3

The bound is 22.5 ps. Every scenario but half at SS is inside it, and half at
SS misses by 0.2 ps in the early view. Every port path has 8 stages in both
modes, and no trunk net has a slew or capacitance violation.

Measured arrivals (late view) stand 57.6 to 69.6 ps after the engine's at SS
and 29.4 to 36.0 ps at FF. The common part does not move the skew. The spread
of the per-port error is 12.0 ps (func) and 13.1 ps (half) at SS and 5.3 and
6.6 ps at FF, above the budget's 2 x 0.175 B = 7.9 ps at SS.

The half-mode hold figures come from the clock crossing between `clk_half`
and `clk` at the coder boundary, which fails with the stock tree as well.

## Second run: capacitance calibrated for a routed chip

The reduced chip's routed trunk showed nets over 100 um extracting at 1.1 to
1.4 times the lone sample wire's capacitance (runs/engine-reduced.md), which
makes the engine's long branches fast and is most of the per-port error
above. The trunk flow's export now scales the sampled capacitance by 1.3
(commit 5759290), and the run was repeated with the engine of commit 8e6c4f9:

    make -C flow/trunk trunk ARR=first RUN=trunk2 CORES=8 ENGINE=<engine of 8e6c4f9>
    make -C flow/trunk measure-trunk ARR=first RUN=trunk2
    make -C flow/trunk check-trunk ARR=first RUN=trunk2

The build took 24 s and exited 1: one net (`ctr_net_3607`) reads 150.2 ps of
slew against the limit with margin, every other check passed, and the worst
spread was 7.46 ps. Repair added 12 buffers for setup and 477 for hold
(setup -33.5 ps and hold +12.4 ps at the estimate), and detailed routing left
3 violations.

    scenario      skew   late  early  mixed  stages  trunk viol  setup wns/tns      hold wns/tns
    func/slow     19.6   18.4   19.6  101.2  8                0    -23.0    -485.0    -22.0   -1282.4
    func/fast      6.1    6.1    5.9   50.0  8                0    157.4       0.0    -44.1   -7552.4
    half/slow     21.8   21.8   19.1  104.0  8                0    -25.2    -543.2   -452.2    -904.8
    half/fast      7.6    7.6    5.9   51.5  8                0    157.4       0.0   -258.3   -7683.4

    capacitance at slow   nets  wire fF   pin fF  total fF
    trunk                       26     114.4     82.9     197.3
    leaf                       129     518.6    882.8    1401.4

Every scenario is inside the bound. The guide check failed the same way as
the first run's: 33 of 151 nets leave their guides near pins.

## Against the stock tree

The stock tree's run `rerun` (`make -C flow/chip baseline ARR=first
RUN=rerun`, flow of commit 7204fd3, measured with `make -C flow/trunk
measure-base ARR=first BASE=rerun`):

    scenario      skew   late  early  mixed  stages  trunk viol  setup wns/tns      hold wns/tns
    func/slow    113.8  113.8   99.6  171.1  3,4,5,8           0    -16.6     -65.7     12.9       0.0
    func/fast     67.8   67.8   63.5  106.3  3,4,5,8           0    149.1       0.0    -27.7    -690.5
    half/slow    512.2  512.2  425.6  569.2  3,4,5,8,16           0   -319.9  -60870.5   -252.6   -1454.4
    half/fast    282.8  282.8  234.0  317.7  3,4,5,8,16           0    149.1       0.0   -157.9   -1613.2

    capacitance at slow   nets  wire fF   pin fF  total fF
    trunk                       31     146.2    182.3     328.5
    leaf                       137     494.8   1373.9    1868.7

    router DRC violations: 3

`tests/e2e/compare.py` gives, against `rerun`, 22 of 29 bars met for run
`trunk` and 20 of 29 for run `trunk2`. The trunk capacitance is 37.0% (run
`trunk`, 207.0 fF) and 39.9% (run `trunk2`, 197.3 fF) below the stock tree's
328.5 fF, and the leaf nets are lighter too. The misses are top-level hold
in func at SS (stock +12.9 ps, trunk -5.4 and -22.0 ps), hold in half, setup
at SS in run `trunk2` (-23.0 against -16.6 ps) and, in run `trunk`, half-mode
skew at SS by 0.2 ps and FF setup by 1.4 ps.

The first unedited stock run (`base`) was stopped twice by the machine's
memory limit while several routers ran at once (about 10 GB each), and its
third start (6 threads, against 5 for `rerun`) finished at the end of the
session. Its measurement equals `rerun`'s in every figure of measure.json, so
the rerun noise is 0.0 ps and the bars against the stock tree allow no
difference at all.

## Third run: the stock flow's whole repair

The baseline now repairs hold in half as well as func, and repairs again on
global-route parasitics after global routing (commit 1157aa3, runs `base3`
and `rerun3` in runs/chip-first.md, identical, so the noise is 0.0 ps).
Run `trunk3` took the trunk through the same flow, with the engine built
from the same source as run `trunk2`, which gave the same tree:

    make -C flow/trunk trunk ARR=first RUN=trunk3 CORES=5
    make -C flow/trunk check-trunk ARR=first RUN=trunk3

| step | repair |
|---|---|
| placement estimate, half hold | 88 buffers, stopped (RSZ-0064) |
| placement estimate, func | 5 buffers removed, 147 resizes for setup, 18 hold buffers; setup -44.0 ps, hold +9.3 ps |
| global route, repair_design | 5 buffers on 3 slew violations |
| global route, half hold | 371 buffers, stopped (RSZ-0064) |
| global route, func | 59 buffers removed, 12 added, 139 resizes; 2 hold buffers; setup -87.8 ps, hold -31.4 ps |
| detailed route | 3 violations left |

    scenario      skew   late  early  mixed  stages  trunk viol  setup wns/tns      hold wns/tns
    func/slow     15.2   13.5   15.2   96.4  8                0    -23.5    -163.5     -1.3      -1.3
    func/fast      5.5    5.5    4.2   49.5  8                0    154.5       0.0     -9.4    -119.2
    half/slow     21.7   21.7   14.6  104.1  8                0    -42.5    -516.6     -1.3      -1.3
    half/fast      7.6    7.6    4.2   51.6  8                0    154.5       0.0     -9.4    -119.2

    capacitance at slow   nets  wire fF   pin fF  total fF
    trunk                       41     115.0     90.5     205.5
    leaf                       143     527.0    889.9    1416.9

    router DRC violations: 3

`tests/e2e/compare.py` against `base3` with `rerun3` as the rerun gives
25 of 29 bars met. Skew is inside the bound in every scenario, every port
path has 8 stages in both modes, no trunk net breaks a slew or capacitance
limit, DRC equals the baseline's, and the trunk capacitance is 37.2% below the
stock tree's (205.5 against 327.0 fF). Hold is better than the baseline's at
FF in func (-9.4 against -27.6 ps) and in half at both corners (-1.3 against
-206.0 ps at SS), and half setup at SS is -42.5 against -408.7 ps. The four
misses are func at SS:

| figure | trunk3 | base3 |
|---|---|---|
| setup WNS / TNS (ps) | -23.5 / -163.5 | -5.1 / -9.6 |
| hold WNS / TNS (ps) | -1.3 / -1.3 | +32.9 / 0.0 |

The worst setup path runs from the coder-domain reset synchronizer
(`coder_sync[1]`, clocked at 669.0 ps) through the held reset net and eight
hold buffers to `gen_coder[0].u_stage_out.skid_data[33]` (clocked at
621.9 ps). Its hold slack is 52.3 ps at FF and 119.0 ps at SS, so the buffers
were placed against a hold miss that the estimates showed and routing did
not. The trunk nets counted rise from 26 to 41 because repair buffers on the
clock-logic inputs' fan-in now sit in the trunk's cone.

The repair's clock estimate explains most of it. The trunk's repair timed the
engine's wires with the M6 and M7 figures (12 ohm/um), but the engine routes
2,875 of its 3,379 um of trunk wire on M4 and most leaf wire on M4 and M5
(18 ohm/um). Commit e2927f7 weights the bundle's figures by the
engine's routed length per layer (18.03 ohm/um and 0.0883 fF/um on this
tree).

The engine's port arrivals against the measurement (late view,
`flow/trunk/port_errors.py engine/report.json measure/measure.json`):

| scenario | error spread ps | mean error ps |
|---|---|---|
| func/slow | 8.6 | +10.0 |
| func/fast | 5.4 | +6.6 |
| half/slow | 18.2 | +14.0 |
| half/fast | 9.2 | +8.4 |

The common part of the error (+6.6 to +14.0 ps) does not move the skew. The
spread is inside the budget's 2 x 0.175 B = 7.9 ps only at FF in func. In
half the coders stand 14 ps (SS) and 7 ps (FF) later than in func against
the model, so the engine times the divider's leg short, and the two tiles
in the upper row (`u_tile0`, `u_tile2`, placed N) stand 8 ps later than the
two mirrored ones below them at SS.

The guide check fails as before: 33 nets leave their guides near register
pins, and `ctr_net_3332` and `ctr_net_3341` route 13.3% and 21.5%
shorter than the engine's length.

## Refinement round on the third run

With the refine of commit 98fe6ac (targets held at the measured common
arrival) and the clock estimate of commit e2927f7, one round ran on
`trunk3`:

    make -C flow/trunk refine ARR=first RUN=trunk3 ROUND=1 CORES=5
    make -C flow/trunk check-refine ARR=first RUN=trunk3 ROUND=1

Refine took 3.1 s. It held the targets at the measured common arrival
(669.1 ps at SS, 358.2 ps at FF, moved by -1.4 and +1.1 ps), changed 7 nets
and no cell, and modelled 12.7/6.1/18.9/6.4 ps (func SS/FF, half SS/FF)
against the measured 15.2/5.5/21.7/7.6 ps. After the same repair and routing
(run `trunk3-r1`):

    scenario      skew   late  early  mixed  stages  trunk viol  setup wns/tns      hold wns/tns
    func/slow     13.4    9.3   13.4   94.7  8                0     -5.0     -25.7     -2.0      -5.7
    func/fast      6.7    6.7    5.2   50.9  8                0    170.2       0.0     -1.6      -4.2
    half/slow     17.8   17.8    9.0  100.7  8                0    -24.8    -302.5     -2.0      -5.7
    half/fast      6.7    6.7    5.2   50.9  8                0    169.0       0.0     -0.5      -0.5

    capacitance at slow   nets  wire fF   pin fF  total fF
    trunk                       48     120.6     94.0     214.6
    leaf                       136     527.1    886.4    1413.4

Refine's own model against this measurement:

| scenario | error spread ps | mean error ps |
|---|---|---|
| func/slow | 4.6 | +1.0 |
| func/fast | 3.0 | +0.4 |
| half/slow | 4.0 | +1.2 |
| half/fast | 3.0 | +0.5 |

so the corrected model is inside the 7.9 ps budget everywhere. Against
`base3` 26 of 29 bars are met (trunk capacitance 34.4% below the stock
tree's). The misses are func at SS: setup TNS -25.7 against -9.6 ps (WNS
-5.0 against -5.1 is met), and hold -2.0 / -5.7 ps against +32.9 / 0.0 ps.

## Fourth run: the trunk's clock estimate alone

Run `trunk4` built the tree again (the same ports and stages as
`trunk2`) and repaired with the length-weighted clock figures of commit
e2927f7. Skew 15.7/4.3/21.6/6.4 ps, trunk 206.0 fF, but func setup at SS
fell to -51.8 ps (TNS -832.7 ps), on the same path class as `trunk3`'s:
`coder_sync[1]` through the held reset net and seven hold buffers to
`gen_coder[0].u_stage_out.skid_data[30]`. 25 of 29 bars.

The hold buffers come from the repair after global routing. Timed on a fresh
global route of `trunk4`'s repaired database, the 1,750 registers' clock
arrivals at SS stand 116 to 234 ps (median 209 ps) after the routed and
extracted ones, and the stock tree's (`base3`) 58 to 148 ps (median
89 ps). The platform's layer figures give M4 and M5 about twice the
extractor's capacitance. With the bundle's M4 to M7 figures the same
estimate stands -16 to +62 ps (median +0.3 ps, p10 to p90 -11.7 to +11.9 ps)
from extraction for the trunk and -10 to +35 ps (median +7.4 ps) for the
stock tree. Commit 1590d57 puts those figures into the shared flow
(`flow/chip/layer_rc.tcl`). Run `base5` took them from the start, and
the stock tree builder then delivered 160.2 ps to `u_tile1/clk` at SS,
outside the partition's latency table, so its measurement stops there; since
commit 66396fb the figures take effect after the tree, for repair only.

## Sixth run: the final engine

Run `trunk6` built the tree with the engine of commit 86bb6b2 (two-sided
padding at every merge, input levels on kept nets, later branching on a
retry, out-of-bound ports only with a certificate, pin-access guides on every
layer up to the route, repeaters on a register tree beyond one stage's
reach) and took it through the flow of commit 66396fb, whose estimates after
the tree use the extractor's figures:

    make -C flow/trunk trunk ARR=first RUN=trunk6 CORES=5
    make -C flow/trunk check-trunk ARR=first RUN=trunk6

The build took 12.2 s and met every check, the net slew of `ctr_net_3607`
included, with 7.15/7.22 ps of skew in its own model, 8 stages and 149
cells. Routed and measured:

    scenario      skew   late  early  mixed  stages  trunk viol  setup wns/tns      hold wns/tns
    func/slow     16.4   16.4   16.3   99.8  8                0    -32.1    -818.9     16.4       0.0
    func/fast     11.6   11.6    8.6   55.7  8                0    162.0       0.0     -4.3     -70.7
    half/slow     27.6   27.6   18.0  111.0  8                0    -32.1    -818.9     16.4       0.0
    half/fast     12.5   12.5    7.8   56.6  8                0    162.0       0.0    -25.1     -95.8

    capacitance at slow   nets  wire fF   pin fF  total fF
    trunk                       39     126.5     89.4     216.0
    leaf                       136     530.9    886.4    1417.3

    router DRC violations: 3

Against `base6` 26 of 29 bars are met. Hold is met everywhere (func SS
+16.4 against +15.4 ps, FF -4.3 against -30.5 ps, half -25.1 against
-124.2 ps at worst), and the trunk capacitance is 34.0% below the stock
tree's. The misses are half-mode skew at SS (27.6 ps) and func setup at SS
(-32.1 / -818.9 ps against +0.3 / 0.0 ps). The worst setup path runs from
the input `out_ready`, whose budget counts from the mean register arrival
(697.3 ps), to `log_entry[22]`, clocked at 621.9 ps, 75 ps before that
mean, through one 75.8 ps hold buffer.

The model error grew against run `trunk3`:

| scenario | error spread ps | mean error ps |
|---|---|---|
| func/slow | 17.3 | +29.8 |
| func/fast | 12.4 | +15.0 |
| half/slow | 24.5 | +33.2 |
| half/fast | 17.0 | +16.3 |

The guide check passes the held nets and every length and fails on 16 nets
(12 on M3, 4 on M4) that leave their guides at 1 to 5 sample points, against
33 in run `trunk3`.

## Refinement round on the sixth run

    make -C flow/trunk refine ARR=first RUN=trunk6 ROUND=1 CORES=6
    make -C flow/trunk check-refine ARR=first RUN=trunk6 ROUND=1

Refine took 2.8 s. It held the targets at the measured common arrival
(684.3 ps at SS, 366.7 ps at FF, +31.4 and +14.6 ps from the model's),
changed 3 cells and 4 nets, and modelled 11.0/7.3/15.1/8.3 ps against the
measured 16.4/11.6/27.6/12.5 ps. Run `trunk6-r1`:

    scenario      skew   late  early  mixed  stages  trunk viol  setup wns/tns      hold wns/tns
    func/slow     12.6    9.0   12.6   95.3  8                0    -37.7    -478.8     15.1       0.0
    func/fast      7.5    7.5    5.9   52.5  8                0    161.7       0.0     -5.6     -37.8
    half/slow     16.3   16.3    8.4   99.0  8                0    -37.7    -478.8     15.1       0.0
    half/fast      8.4    8.4    5.9   53.5  8                0    161.7       0.0    -13.9     -51.7

    capacitance at slow   nets  wire fF   pin fF  total fF
    trunk                       39     128.1     92.7     220.8
    leaf                       136     527.9    886.4    1414.3

    router DRC violations: 3

Refine's model against this measurement:

| scenario | error spread ps | mean error ps |
|---|---|---|
| func/slow | 3.7 | +0.2 |
| func/fast | 1.4 | +0.3 |
| half/slow | 3.7 | +0.2 |
| half/fast | 1.4 | +0.3 |

Against `base6` 26 of 29 bars are met: skew inside the bound in every
scenario (16.3 ps at half SS the largest, so inside 0.90 B and no further
round is due), 8 stages everywhere, no trunk violation, DRC 3 against 3,
trunk capacitance 32.5% below the stock tree's (220.8 against 327.4 fF), and
hold better than the baseline's at FF and in half. The misses are func at
SS: setup -37.7 / -478.8 ps against +0.3 / 0.0 ps, and hold +15.1 against
+15.4 ps. The guide check fails on 14 nets outside their guides near pins
(10 on M3, 4 on M4), with no length miss and both held nets held.

## Runs against the stock tree

| run | baseline | skew func SS/FF, half SS/FF (ps) | setup func SS (ps) | hold func SS / FF (ps) | hold half SS (ps) | trunk C (fF) | bars |
|---|---|---|---|---|---|---|---|
| `trunk` | `rerun` | 18.3/12.1/22.7/15.0 | +8.8 | -5.4 / -7.1 | -440.5 | 207.0 | 22 of 29 |
| `trunk2` | `rerun` | 19.6/6.1/21.8/7.6 | -23.0 | -22.0 / -44.1 | -452.2 | 197.3 | 20 of 29 |
| `trunk3` | `base3` | 15.2/5.5/21.7/7.6 | -23.5 | -1.3 / -9.4 | -1.3 | 205.5 | 25 of 29 |
| `trunk3-r1` | `base3` | 13.4/6.7/17.8/6.7 | -5.0 | -2.0 / -1.6 | -2.0 | 214.6 | 26 of 29 |
| `trunk4` | `base3` | 15.7/4.3/21.6/6.4 | -51.8 | -1.0 / -12.8 | -1.0 | 206.0 | 25 of 29 |
| `trunk6` | `base6` | 16.4/11.6/27.6/12.5 | -32.1 | +16.4 / -4.3 | +16.4 | 216.0 | 26 of 29 |
| `trunk6-r1` | `base6` | 12.6/7.5/16.3/8.4 | -37.7 | +15.1 / -5.6 | +15.1 | 220.8 | 26 of 29 |

| baseline | setup func SS (ps) | hold func SS / FF (ps) | hold half SS (ps) | trunk C (fF) |
|---|---|---|---|---|
| `rerun` (one repair, func only) | -16.6 | +12.9 / -27.7 | -252.6 | 328.5 |
| `base3` (half hold, repair after global routing) | -5.1 | +32.9 / -27.6 | -206.0 | 327.0 |
| `base6` (and the extractor's figures in repair) | +0.3 | +15.4 / -30.5 | -124.2 | 327.4 |

## Why func setup at SS stays missed

All 26 failing endpoints of `trunk6-r1` at func SS are the statistics
store's registers (`log_entry`, `frame_words`, `log_address`), fed from the
input `out_ready` or the resets. The input budgets count from the mean
register arrival, and with the 5% derate the check takes that reference in
one view and the capture in the other. On `out_ready` to `log_entry[30]`:

| figure | `base6` | `trunk6-r1` |
|---|---|---|
| reference (mean late arrival at SS, ps) | 473.4 | 697.2 |
| capture clock, early view at SS (ps) | 396.1 | 613.6 |
| data path at SS (ps) | 210.8 | 299.1 |
| setup slack at SS (ps) | +54.1 | -37.7 |

The trunk's path carries three hold buffers (103 ps at SS), which the hold
check of the same input at FF needs: there the reference is taken early
(343.3 ps) and the capture late (418.1 ps), and the path keeps +25.9 ps of
hold slack against the flow's 15 ps margin. The trunk puts every register at
the common target, 653 ps at SS, where the stock tree leaves the top's
registers about 200 ps shallower, so the derate's split between the views,
about 0.1 of the insertion delay, is larger on every input path into a top
register, and the hold it costs at FF is paid again in setup at SS. A
shallower common target (faster trunk layers for the tile branches, at more
capacitance) or registers clocked ahead of the target would trade against
the partition-to-register paths and the capacitance bar; neither was tried.

## Runs on the rebuilt views: `trunk7` and `trunk8`

Both runs start from the placement rebuilt with the new partition views and
are judged against `base7` and `rerun7` (runs/chip-first.md), through the
shared flow of commit 1d2e61b (one-corner hold sessions on the divided clock,
routing in a session of its own). The engine changed in four ways since
`trunk6`: the delay model times the root through the SDC's driving cell, gives
the divider's clock leg its loads and scales capacitance per layer
(runs/engine-accuracy.md); the build aims at the lowest common target, with 6
stages in place of 8, the top buffer placed by the latest ports and the latest
ports' paths sized up (runs/trunk-target.md); every port outside its window is
listed with a reason; and, in `trunk8` only, the register trees are balanced
into a window of 22.5 ps around their mean and every register clock pin on a
trunk net, the divider's included, is held under the typical slew limit.

`trunk7`: `make -C flow/trunk trunk ARR=first RUN=trunk7 CORES=4`, engine of
commit c85622d. The build exited 1 on its register window check (-50.4 to
+25.6 ps around the mean at SS) and the flow went on, as it does for a failed
bar. `trunk8`: the same command with `RUN=trunk8`, engine of commit febe3d9,
every build check met in 88.7 s.

| figure | `base7` | `trunk7` | `trunk8` |
|---|---|---|---|
| skew func SS / FF (ps) | 126.4 / 80.2 | 12.9 / 3.7 | 9.5 / 9.9 |
| skew half SS / FF (ps) | 532.3 / 307.1 | 13.1 / 9.1 | 10.9 / 16.4 |
| stages | 4 to 17 | 6 | 6 |
| setup func SS WNS / TNS (ps) | -16.1 / -48.6 | -5.0 / -28.2 | +3.8 / 0.0 |
| hold func SS / FF (ps) | +5.2 / -20.3 | +29.2 / +11.0 | +25.6 / +12.8 |
| setup half SS (ps) | -394.5 | -5.5 | +3.7 |
| hold half SS / FF (ps) | -39.5 / -59.5 | +29.2 / -19.7 | +25.5 / +12.8 |
| router DRC | 3 | 3 | 3 |
| trunk capacitance at SS (fF) | 333.2 | 230.5 (30.8% less) | 246.6 (26.0% less) |
| leaf capacitance at SS (fF) | 1824.7 | 1445.6 | 1439.1 |
| common target SS / FF, model (ps) | | 588.5 / 331.6 | 559.9 / 316.6 |
| register clock arrival at SS, min / mean / max (ps) | 437.1 / 498.6 / 554.2 | 520.7 / 576.4 / 610.9 | 513.7 / 551.2 / 579.5 |
| bars (`tests/e2e/compare.py`, rerun `rerun7`) | | 29 of 29 | 29 of 29 |

No refinement round was run on either: the measured skew is inside 0.90 B
(20.25 ps) in every scenario, where refinement stops.

The engine's port arrivals before any refinement now miss the measured ones
by a spread of 4.1 to 7.7 ps in `trunk8` (8.0 ps at most in `trunk7`),
against 17.3 to 24.5 ps in `trunk6` and the budget of 7.9 ps; the whole tree
is still timed early, by +32.4 ps at SS and +25.9 ps at FF on average
(`python3 flow/trunk/port_errors.py ENGINE_REPORT MEASURE`).

| scenario | spread `trunk8` (ps) | mean `trunk8` (ps) | spread `trunk7` (ps) | mean `trunk7` (ps) |
|---|---|---|---|---|
| func/slow | 4.1 | +32.4 | 8.0 | +17.5 |
| func/fast | 5.8 | +25.9 | 5.4 | +13.4 |
| half/slow | 4.5 | +32.3 | 7.8 | +17.5 |
| half/fast | 7.7 | +25.4 | 5.4 | +13.1 |

The setup miss of the earlier runs is closed at its cause: the common target
came down from 653 ps (`trunk6`, model) to 560 ps, and the top's registers
from a mean of 697 ps at SS to 551 ps, about 50 ps behind the stock tree's
498.6 ps, against 224 ps before. The statistics store's input paths, which set
every earlier miss, now pass at SS. The measured register window of `trunk8`
is -37.5 / +28.3 ps around its mean at SS and -28.0 / +20.8 ps at FF, wider
than the build's 22.5 ps, because the engine's error on register arrivals is
not uniform and no refinement corrects registers.

The guide check fails on `trunk7` (42 nets) and on `trunk8` (32 nets, two of
them more than 10% short), see runs/engine-guides.md. Both held nets are held.
