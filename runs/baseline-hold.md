# Stock baseline: the hold it leaves open

The stock baseline `base6` (runs/chip-first.md) ends with func hold at FF of
-30.5 ps (TNS -749.5 ps) and half hold of -98.6 ps at FF and -124.2 ps at SS,
although every repair step of the stock flow ran. Its func hold repair found
179 endpoints and inserted no buffer, and its half repair stopped with
RSZ-0064. There are two causes, one for each mode. The first is a true
conflict between setup at SS and hold at FF, which no repair can close
without giving up setup. The second is a fault of timing both corners in one
session, which the flow now works around.

All figures below are from sessions on base6's own databases (`4_1_cts.odb`,
`4_2_repair.odb`, `6_final.odb` with `slow.spef` and `fast.spef`), with the
libraries, SDC and estimate settings of `flow/chip/finish.tcl`, unless a run is
named. A replay of base6's repair from its `4_1_cts.odb` gave the same figures
as its `finish.log` (setup -11.6 ps, hold -37.1 ps after repair), so the
replayed experiments below start from the same state.

## func: the pixel input stage

At FF in func, every endpoint with negative hold slack (62 registers) lies on
the pixel input stage of the first tile (`gen_tile[0].u_stage_far`), fed from
the `pix_*` pins. Each of them has little setup slack at SS:

| endpoint (extracted, one corner a session) | hold at FF (ps) | setup at SS (ps) |
|---|---|---|
| `skid_data[10]` | -30.5 | 15.5 |
| `skid_data[13]` | -30.0 | 12.6 |
| `skid_data[4]` | -27.5 | 12.9 |
| `skid_data[18]` | -26.4 | 10.6 |
| `pix_valid[0]` (port) | -30.5 | 0.3 |

The stage's registers hang on `clkbuf_leaf_16_clk_in_regs` at (3.9, 166.3) um,
which the stock tree builder feeds from `clkbuf_3_2_0_clk_in_regs` at (107.8,
192.8) um over 130 um of unbuffered wire. That stage takes 130.1 ps at FF and
125.8 ps at SS, so it is nearly all wire and does not scale with the corner.
The `pix_*` input budgets count from the mean register clock arrival, whose
path is mostly cells. Against that reference the stage is clocked 108 ps late
at FF and 22 ps early at SS (late and early views as hold and setup use them).

The hold path at FF, with the budget's reference register first:

    Startpoint: pix_valid[0] (input port clocked by clk)
    Endpoint: gen_tile[0].u_stage_far.skid_data[10]$_DFFE_PP_
             12.5    0.9  237.6 ^ u_stage_mux.m_data[9]$_DFFE_PP_/CLK (DFFHQx4_ASAP7_75t_R)
      15.0   18.2  130.1  343.4 ^ clkbuf_leaf_16_clk_in_regs/Y (BUFx16f_ASAP7_75t_R)
                             -30.5   slack (VIOLATED)

A hold buffer (BUFx2) adds about 11.5 ps at FF and 28 ps at SS. Closing
30.5 ps plus the 15 ps margin at FF would cost about 110 ps at SS against
15.5 ps of setup slack, so `repair_timing -hold` correctly refuses. With
`-verbose` the replayed repair inserted up to 47 buffers and took them all
back. This is not an estimate effect: the extracted figures above and the
placement estimates (-37.1 ps against 10.4 ps of setup slack) tell the same.

What was tried, on the replay from base6's `4_1_cts.odb` to the end of the
first repair (placement estimates, both corners):

| change | func setup WNS / TNS (ps) | func hold WNS (ps) |
|---|---|---|
| none (base6) | -11.6 / -73.3 | -37.1 |
| `repair_timing -hold -allow_setup_violations` | -133.4 / -12,810.5 | +6.4 |
| `-distance_between_buffers 60` | -12.6 / -99.5 | -39.0 |
| `-sink_clustering_size 10 -sink_clustering_max_diameter 40` | -18.8 / -300.0 | -33.0 |
| `-balance_levels`, `-branching_point_buffers_distance 40` or `-obstruction_aware` | -11.6 / -73.3 | -37.1 |

A repair on the extracted parasitics after routing (both corners, each with
its SPEF through `read_spef -corner`, on base6's `6_final.odb`) found 80
endpoints, inserted no buffer and left -29.0 ps. So no stock step closes this
hold without giving up setup, and the func hold miss stays in the baseline.
Moving the stock tree's leaf buffer or its register budgets is not a repair
step, and the budgets are part of the chip's constraints.

## half: two corners in one session

In half, the worst hold endpoints are the coders' settings pins
(`u_coder*/cfg_k[*]`), launched on clk and captured on clk_half. With both
corners loaded, the timer gives clk_half at FF the slow corner's delays up to
the divider `u_div` and drops the common path, so the repair saw them far
off:

| `u_coder1/cfg_k[0]`, base6 | hold (ps) | setup at SS (ps) |
|---|---|---|
| `4_2_repair.odb`, both corners, FF | -509.9 (CRPR 0.0) | 501.2 |
| `6_final.odb`, both corners with SPEF, worst of the two | -391.7 | |
| `6_final.odb`, one corner, FF | -98.6 | 728.7 |
| `6_final.odb`, one corner, SS | -118.1 (CRPR -73.2) | |

Repair needed 525 ps against 501 ps of setup slack in the two-corner view, so
it inserted nothing for these pins, although the real miss is covered several
times over. With only one corner loaded, the same command on base6's
`6_final.odb` inserted 12 buffers at SS and left +15.4 ps.

## Fix

`finish.tcl` now ends its session after the two-corner repair and runs two
further sessions, each with one corner loaded (`flow/chip/corner_hold.tcl`, SS
first, then FF). Each estimates parasitics as the first session did, reads
half.sdc, leaves out the clk-to-clk paths (already repaired with both corners,
where setup at the other corner was guarded), and runs `repair_timing -hold
-hold_margin 15` and `detailed_placement`. `flow/chip/route.tcl` then takes the
database through the rest of the flow unchanged (global routing, its repair,
the trunk's guides, detailed routing, extraction), in a session of its own as
the stock flow runs its stages. The clock wire figures of the first session
are handed to the corner sessions, so that the calamansi trunk keeps its own.

The FF session cannot see setup at SS. On the first chip its buffers left SS
setup as it was: on base6's replay, an SS session after both corner sessions
read the same half setup at SS as before them (WNS -390.0 ps, TNS -74,533.7
against -74,533.8 ps).

## Runs

`bh1`: `make -C flow/chip baseline ARR=first RUN=bh1 CORES=4` on the frozen
placement, commit 103f78e, then `make -C flow/trunk measure-base ARR=first
BASE=bh1`. The one-corner sessions inserted 66 buffers at SS (hold -238.7 to
+18.1 ps) and 26 at FF (-36.2 to +16.1 ps). Detailed routing took about 30
minutes on 4 threads.

| scenario | base6 setup WNS / TNS | bh1 setup WNS / TNS | base6 hold WNS / TNS | bh1 hold WNS / TNS |
|---|---|---|---|---|
| func/slow | 0.3 / 0.0 | -0.1 / -0.1 | 15.4 / 0.0 | 15.2 / 0.0 |
| func/fast | 147.6 / 0.0 | 149.4 / 0.0 | -30.5 / -749.5 | -30.6 / -753.1 |
| half/slow | -333.0 / -60,500.4 | -332.6 / -60,501.4 | -124.2 / -691.3 | 13.1 / 0.0 |
| half/fast | 147.6 / 0.0 | 149.3 / 0.0 | -98.6 / -1,324.9 | -30.6 / -844.3 |

| figure | base6 | bh1 |
|---|---|---|
| skew, func/slow late (ps) | 113.9 | 113.8 |
| skew, half/slow late (ps) | 510.6 | 510.6 |
| trunk capacitance at SS (fF) | 327.4 | 327.4 |
| leaf wire capacitance at SS (fF) | 497.8 | 497.5 |
| router DRC violations | 3 | 3 |

Half hold at SS is met and half hold at FF is now the pixel input stage's
-30.6 ps, as in func. func setup at SS moved from +0.3 to -0.1 ps, on the
same pixel input stage (`skid_data[16]`). base6 and its rerun were identical,
so this 0.4 ps comes from the changed routing around the new buffers, not from
rerun noise.

`bhr`: the reduced chip through the same `finish.tcl` (`CHIP_CTS=stock`, the
placement of `build/chip/reduced`, 4 threads), measured with `make -C
flow/trunk measure-base ARR=reduced BASE=bhr` and compared with main's reduced
`base`, whose figures up to the first repair are the same (setup +9.2 ps, hold
+2.8 ps):

| scenario | base setup WNS / TNS | bhr setup WNS / TNS | base hold WNS / TNS | bhr hold WNS / TNS |
|---|---|---|---|---|
| func/slow | 12.5 / 0.0 | 9.7 / 0.0 | 6.3 / 0.0 | 10.7 / 0.0 |
| func/fast | 170.8 / 0.0 | 172.6 / 0.0 | -6.4 / -27.0 | 7.0 / 0.0 |
| half/slow | -219.8 / -20,221.8 | -242.5 / -23,300.7 | -227.9 / -1,261.3 | 14.2 / 0.0 |
| half/fast | 170.8 / 0.0 | 172.6 / 0.0 | -149.8 / -864.8 | -10.7 / -34.8 |

Router DRC violations were 0 in both. On the reduced chip half setup at SS
lost 22.7 ps. Its worst path runs from the coders' reset synchronizer
`coder_sync[1]` on clk_half to `gen_coder[1].u_stage_in.m_data[*]` on clk, and
now passes `hold1173`, which the two-corner half repair after global routing
inserted (it is absent from `4_3_hold.odb`). That repair still works in the
two-corner view, which at FF misreads paths from clk_half as above, and it
acted on the state that the corner sessions left.

`bht`: the reduced chip's calamansi trunk through the same flow (`make -C
flow/trunk trunk ARR=reduced RUN=bht CORES=4`), against `bht-main`, the same
engine output taken through the flow of c3c317d (main's `finish.tcl` with the
same environment) and measured with `make -C flow/trunk measure-trunk
ARR=reduced RUN=bht-main`. The corner sessions found no hold violation
(`RSZ-0033`), and `4_3_hold.odb` has every instance where `4_2_repair.odb` has
it. Both measurements are identical in every figure of measure.json, and the
two SPEF files differ only in their date line:

    scenario      skew   late  early  mixed  stages  trunk viol  setup wns/tns      hold wns/tns
    func/slow      7.7    7.7    2.1   75.3  7                0      4.1       0.0     -7.9      -7.9
    func/fast     16.8   16.8   12.8   52.6  7                0    163.3       0.0    -20.9    -305.0
    half/slow     17.4   17.4    6.4   85.0  7                0      4.1       0.0     -7.9      -7.9
    half/fast     14.2   14.2    9.6   49.9  7                0    163.3       0.0    -20.9    -324.4

## What failed or was not run

- A repair after routing in one-corner sessions with an ECO route
  (`global_route -start_incremental`, repair, legalizing with the other cells
  locked, `dbWire_destroy` on the new buffers' nets, `detailed_route`) was
  stopped: the router took up every net again (51,013 violations at 20% of its
  first pass, 10.8 GB), a full route for each corner.
- Both modes in one session with `define_scene -mode` and `read_sdc -mode`
  stopped with signal 6 (a vector index out of range) in the first commands
  after the scenes were defined, so that route to a correct two-corner view
  was left.
- The first session now waits, holding its database, while the corner and
  routing sessions run, so a run's memory rises by that session's size (0.7
  GB on the reduced chip while it routed, not measured on the first chip).
- The func hold of the pixel input stage (-30.6 ps at FF) is still open in the
  baseline, for the reason above.
- The calamansi trunk has not been run at full size with this flow, only on
  the reduced chip (`bht` above).
- The reduced baseline's half setup at SS lost 22.7 ps (above). The two-corner
  half repair after global routing is kept, as every existing repair step is.
- No rerun of bh1 was made, so the rerun noise of the new flow is not
  measured. Signoff was not run on bh1.
