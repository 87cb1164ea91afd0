# First chip: placement and stock baseline

## Placement

`make -C flow/chip place ARR=first`, chip RTL of commit c216dc6 (settings port
registered at the pins) and flow files of commit 15b1c6c, with the full
partition views as they stood at the end of the partitions' runs. The same
command on the flow of 15b1c6c with the chip RTL before c216dc6 placed a
370.872 um x 225.720 um die with 7,085 cells, before the views were rebuilt.

| figure | value |
|---|---|
| die | 368.712 um x 223.560 um |
| partitions | 4 tiles (u_tile1 and u_tile3 FN), 2 coders, 1 dmux |
| top standard cells | 6,997 placed, 1,142 um2, plus 10 fixed clock and held-net cells |
| tap and end cells | 7,498 |
| held nets | phase_en 29 special shapes, rst_coder_sync_n 42 |

Both held nets run east along the middle channel from the clock cells and then
down the channel between the tile columns and the coders, mostly on M7.

| net | M2 | M3 | M4 | M5 | M6 | M7 (um) |
|---|---|---|---|---|---|---|
| phase_en | 13.8 | 0.3 | 0.5 | 20.6 | 0.4 | 81.0 |
| rst_coder_sync_n | 12.2 | 24.9 | 14.9 | 5.5 | 15.2 | 77.1 |

The picture is `doc/chip-first-placement.png`.

## Stock baseline on the earlier placement

`make -C flow/chip baseline ARR=first RUN=base CORES=2` and `RUN=rerun` were
started on the 370.872 um placement and stopped in detailed routing when the
placement was rebuilt. Before repair the tree builder made one macro tree for
the five clk_in partitions and the memory and a register tree of 1,156 sinks.
After repair the estimate read:

| figure | before repair | after repair |
|---|---|---|
| setup WNS (ps) | -187.9 | -118.6 |
| hold WNS (ps) | not kept | -30.9 after 160 hold buffers, -28.9 after legalizing |

The worst setup paths ran from the `cfg_*` pins, with half the period taken
outside, to the settings registers beside the tiles. Commit c216dc6 registers
the settings port at the pins, which leaves those writes a whole cycle. The
worst hold endpoint was the pixel input stage's `s_ready`, fed from
`pix_valid` with a minimum input delay of zero.

## Stock baseline on the current placement

`make -C flow/chip baseline ARR=first RUN=base CORES=2` and `RUN=rerun`, flow
of commit b352bd5 (held-net driver inputs kept out of hold repair).
Up to detailed routing the two runs are identical:

| figure | before repair | after repair and legalizing |
|---|---|---|
| setup WNS, estimate (ps) | -116.9 (`u_tile1/rst_n`) | -11.6 |
| hold WNS, estimate (ps) | -120.1 (pixel input stage) | -37.4 |

Setup repair added 68 buffers. Hold repair added 3 buffers and stopped
(RSZ-0064) with 1,303 ps of hold TNS left on the pixel input stages, whose
`pix_*` pins have a minimum input delay of zero against the registers' mean
clock arrival.

The first attempt at these runs stopped in hold repair with RSZ-3009
(`insert_buffer failed on drvr_pin _09220_/Y`): the inverter after the
coder-domain synchronizer drives only `u_rst_coder_buf`, which is dont-touch.
The input nets of both held-net drivers are now dont-touch through repair.

## First starts of the baselines

Detailed routing takes about 30 minutes an iteration on two threads here. Both
runs ended their first iteration with 2,687 violations and stood at 1,126 at
90% of the second, identical so far, when this record was written, so routed
timing, DRC and the rerun noise are not yet measured. Both runs started before
commit 7204fd3, so they will stop in `write_verilog` after writing
`6_final.odb` and the SPEF files, and their reports come from a separate run of
`flow/chip/report.tcl`. The results will
be in `build/chip/first/base/` and `build/chip/first/rerun/`, with
`report_slow.txt` and `report_fast.txt` from one session per corner.

## Stock baseline on the frozen placement

Runs `base` and `rerun` (`make -C flow/chip baseline ARR=first RUN=base` and
`RUN=rerun`, flow of commit 7204fd3, 6 and 5 threads) finished with 3
detailed-routing violations each and were measured with
`make -C flow/trunk measure-base ARR=first BASE=base` (and `BASE=rerun`). The
two measurements are identical:

    scenario      skew   late  early  mixed  stages  trunk viol  setup wns/tns      hold wns/tns
    func/slow    113.8  113.8   99.6  171.1  3,4,5,8           0    -16.6     -65.7     12.9       0.0
    func/fast     67.8   67.8   63.5  106.3  3,4,5,8           0    149.1       0.0    -27.7    -690.5
    half/slow    512.2  512.2  425.6  569.2  3,4,5,8,16           0   -319.9  -60870.5   -252.6   -1454.4
    half/fast    282.8  282.8  234.0  317.7  3,4,5,8,16           0    149.1       0.0   -157.9   -1613.2

    capacitance at slow   nets  wire fF   pin fF  total fF
    trunk                       31     146.2    182.3     328.5
    leaf                       137     494.8   1373.9    1868.7

Earlier starts of both runs were stopped by the machine's memory limit while
several routers ran at once. In half the stock tree does not see the
divider's path, so the coders arrive about 400 ps after the tiles at SS.

## Baseline with the stock flow's whole repair

The runs above repair once, in func, from placement estimates. The stock
flow also repairs on global-route parasitics after global routing, and the
half mode's hold was never repaired at all, so the phase register
(`phase_q`, fed by the divider at the root of the tree) missed hold by
252.6 ps at SS in half. Commit 1157aa3 repairs hold in half ahead of func at
both repair steps and adds the repair after global routing
(`repair_design`, then `repair_timing` with incremental global routing and
legalizing, as the stock flow's global-route step runs it). The placement is
unchanged. Runs `base3` and `rerun3` (`make -C flow/chip baseline ARR=first
RUN=base3 CORES=4`, and `RUN=rerun3`), measured with `make -C flow/trunk
measure-base ARR=first BASE=base3` (and `BASE=rerun3`), are identical in
every figure, so the rerun noise is again 0.0 ps. These are the baseline from
here on:

    scenario      skew   late  early  mixed  stages  trunk viol  setup wns/tns      hold wns/tns
    func/slow    113.8  113.8   99.4  170.9  3,4,5,8           0     -5.1      -9.6     32.9       0.0
    func/fast     67.8   67.8   63.5  106.2  3,4,5,8           0    153.6       0.0    -27.6    -481.0
    half/slow    511.4  511.4  424.9  568.4  3,4,5,8,16           0   -408.7  -68010.1   -206.0   -1152.2
    half/fast    282.1  282.1  233.6  317.0  3,4,5,8,16           0    153.5       0.0   -134.8   -1263.8

    capacitance at slow   nets  wire fF   pin fF  total fF
    trunk                       31     144.7    182.3     327.0
    leaf                       137     492.1   1373.9    1866.1

    router DRC violations: 3

Against `rerun`, func setup at SS improves from -16.6 to -5.1 ps and hold
from +12.9 to +32.9 ps. In half the phase register is repaired, and hold at
SS improves from -252.6 to -206.0 ps, now bound by the coders'
configuration inputs (`u_coder0/cfg_k[2]`), which are launched on clk and
captured inside the coder on clk_half, about 400 ps later with the stock
tree. Hold repair stops there (RSZ-0064). At FF func hold stays at -27.6 ps
on the pixel input stage (`gen_tile[0].u_stage_far.skid_data[4]`), whose
registers are clocked 108 ps after the mean arrival that the `pix_*` input
budgets count from.

## Baseline with the extractor's figures in repair

Commits 1590d57 and 66396fb give the flow's estimates after the tree the
extractor's figures for M4 to M7 (`flow/chip/layer_rc.tcl`), while the stock
tree builder keeps the platform's (runs/trunk-first.md gives the reason).
Runs `base6` and `rerun6` (`make -C flow/chip baseline ARR=first RUN=base6
CORES=4`, and `RUN=rerun6`, flow of commit 66396fb) are identical in every
figure of measure.json, so the rerun noise is 0.0 ps. They are the baseline
of the final trunk runs:

    scenario      skew   late  early  mixed  stages  trunk viol  setup wns/tns      hold wns/tns
    func/slow    113.9  113.9   99.7  171.2  3,4,5,8           0      0.3       0.0     15.4       0.0
    func/fast     67.9   67.9   63.6  106.4  3,4,5,8           0    147.6       0.0    -30.5    -749.5
    half/slow    510.6  510.6  424.2  567.7  3,4,5,8,16           0   -333.0  -60500.4   -124.2    -691.3
    half/fast    281.8  281.8  233.3  316.7  3,4,5,8,16           0    147.6       0.0    -98.6   -1324.9

    capacitance at slow   nets  wire fF   pin fF  total fF
    trunk                       31     145.1    182.3     327.4
    leaf                       137     497.8   1373.9    1871.7

    router DRC violations: 3

Against `base3` the stock tree is the same, func setup at SS rises from -5.1
to +0.3 ps, func hold at SS falls from +32.9 to +15.4 ps and at FF from
-27.6 to -30.5 ps (the pixel input stage again), and half hold at SS rises
from -206.0 to -124.2 ps (the coders' `cfg_k` inputs again).

## Placement and baseline with the rebuilt views

The partitions' Liberty views were rebuilt (earliest and latest
clock-to-output arcs, derated check tables, latency tables from 5 to 320 ps;
runs/views.md), so the placement, whose stamp hashes the views, was run again:
`make -C flow/chip place ARR=first CORES=4` at commit 88fe7a7. It placed the
same 6,997 top cells on the same 368.712 um x 223.560 um die (14,513
instances, 7,398 nets, as before).

The shared post-placement flow gained a hold repair on the divided clock with
one corner loaded a session (`flow/chip/corner_hold.tcl`, runs/baseline-hold.md),
and routing now runs in a session of its own. Runs `base7` and `rerun7`
(`make -C flow/chip baseline ARR=first RUN=base7 CORES=4`, and `RUN=rerun7`,
flow of commit 1d2e61b), measured with `make -C flow/trunk measure-base
ARR=first BASE=base7` (and `BASE=rerun7`), wrote byte-identical `6_final.odb`
files and identical measurements, so the rerun noise is again 0.0 ps. These are
the baseline from here on.

    scenario      skew   late  early  mixed  stages  trunk viol  setup wns/tns      hold wns/tns
    func/slow    126.4  126.4  121.0  195.3  4,5,6,9           0    -16.1     -48.6      5.2       0.0
    func/fast     80.2   80.2   74.6  118.8  4,5,6,9           0    132.4       0.0    -20.3    -359.8
    half/slow    532.3  532.3  441.4  592.8  4,5,6,9,17           0   -394.5  -72253.0    -39.5    -194.1
    half/fast    307.1  307.1  255.7  345.5  4,5,6,9,17           0    132.5       0.0    -59.5    -670.5

Repair placed 1,020 hold buffers in half and 162 in func before global
routing, and the one-corner sessions 87 (SS) and 30 (FF). Both runs end with 3
router DRC violations (a short on `clknet_1_0_0_clk_coder`, M5). Against
`base6` the views' new arcs move func setup at SS from +0.3 to -16.1 ps and
func hold at FF from -30.5 to -20.3 ps.

The first start of `base7` was killed by the machine's memory limit during
detailed routing, while two other routers ran beside it. It was started
again unchanged.
