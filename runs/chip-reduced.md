# Reduced chip: placement and stock baseline

## Placement

`make -C flow/chip baseline ARR=reduced RUN=base CORES=2`, chip RTL of commit
c216dc6, flow files of commit 15b1c6c, reduced partition views as rebuilt at
the end of the partitions' runs.

| figure | value |
|---|---|
| die | 289.656 um x 171.720 um |
| partitions | 4 tiles (u_tile1 and u_tile3 FN), 2 coders, 1 dmux, LANES = 1 |
| top standard cells | 4,677 placed, 752 um2, plus 10 fixed clock and held-net cells |
| tap and end cells | 5,460 |
| held nets | phase_en 28 special shapes, rst_coder_sync_n 42 |
| held net length (um) | phase_en 90.7, 64.4 of it on M7; rst_coder_sync_n 112.7, 64.8 on M7 |

The picture is `doc/chip-reduced-placement.png`.

## Stock baseline

The tree builder made a macro tree of seven sinks on `clk_in` (it counts the
four tiles, the dmux and the statistics memory among them), a register tree of
1,172 sinks with 85 buffers and three levels, and one small tree each for the
two coders behind the mux and the two coder-domain synchronizer flops.

| figure | before repair | after repair and legalizing |
|---|---|---|
| setup WNS, estimate (ps) | -73.9 (`out_valid`) | +9.2 |
| hold WNS, estimate (ps) | -86.3 (`write_data[5]`) | +2.8 |

Repair resized 32 cells and added one hold buffer. Global routing found no
overflow (55,535 um of wire). Detailed routing ended with 0 violations
(`5_2_route_drc.rpt` is empty) after seven iterations, and extraction covered
5,356 nets. The held nets came out of routing with the wires they went in
with, layer by layer:

| net | M2 | M3 | M4 | M5 | M6 | M7 (um) |
|---|---|---|---|---|---|---|
| phase_en, placed and routed | 13.7 | 0.8 | 0.6 | 10.9 | 0.1 | 64.4 |
| rst_coder_sync_n, placed and routed | 12.2 | 11.6 | 9.2 | 5.0 | 9.8 | 64.8 |

The per-corner reports then came from a separate run of the flow's own script, one
session a corner, func mode (`CHIP_OUT=build/chip/reduced/base CHIP_CORNER=...
openroad flow/chip/report.tcl`, commit 7204fd3):

| corner | setup WNS (ps) | hold WNS (ps) | setup TNS (ps) | register clock skew (ps) |
|---|---|---|---|---|
| slow | +18.7 | +6.3 | 0.0 | 269.9 |
| fast | +175.3 | -6.4 | 0.0 | 179.2 |

No max-slew, max-capacitance or fanout violation was listed at either corner.
The skew is OpenSTA's register figure, from a settings register at 463.7 ps
to a partition clock port (214 ps at u_tile3/clk, slow) without the
partitions' internal latency, so it is not the measured partition skew.
Half mode was not reported.

This run used `finish.tcl` of commit 15b1c6c. It stopped after writing
`6_final.odb` and both SPEF files, in `write_verilog` (a namespace error),
which commit 7204fd3 removes, so its stamp was not written and its
per-corner reports were not made. The held-net driver inputs were not yet
dont-touch in its repair (commit b352bd5). The next `make -C flow/chip
baseline ARR=reduced RUN=base` redoes it with the current flow.

## Causes met on the way, and fixes

| symptom | cause | fix |
|---|---|---|
| synthesis stops: `dmux` has no parameter `b` | the front end hands a black box every local parameter of its RTL module, which the Liberty cell lacks | partition RTL left out of synthesis, the views' Liberty cells are the black boxes |
| dont-touch cells left without supply pins | global connection skips dont-touch instances | `pdn.tcl` releases them around `global_connect` |
| PDN-0179, channels not repaired on M2 | rails joined to M7 alone, across M6 straps of the other net | M5 straps in the channels, M2-M5-M6-M7 |
| DPL-0033, end cells not in rows | row ends inside the placement blockage beside the memory | no blockage, rows stop 6 um from every macro, which closes the memory's channel |
| ODB-0370 in the tree builder | the clock cells were dont-touch | released while the tree is built, held again for repair |
| setup of -188 ps on the first chip | `cfg_*` pins reached the settings registers beside the tiles in half a period | settings port registered at the pins (c216dc6) |

Detailed routing of the reduced top takes about 13 minutes an iteration on
two threads, on a grid of 507 by 301 gcells, so the whole run takes about
40 minutes. The first run on this flow, on earlier views, went from 1,787
violations after its first iteration to 0 in about 40 minutes.
