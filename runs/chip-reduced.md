# Reduced chip: placement and stock baseline

The reduced chip was made smaller at commit f5b9f67 to shorten CI. It now
has one column of each partition kind: two tiles, both placed FN, two coders
and the dmux, on a die of 183.4 x 145.8 um with 14 um channels and 10 um
edge bands (doc/floorplan.rst). The earlier four-tile floorplan of 289.7 x
171.7 um is described under "First floorplan" below. Its partitions, views
and flow settings are unchanged, and so is every input of the full chips'
stamps, because the reduced arrangement has its own configuration
(`flow/chip/config_reduced.mk`) and floorplan script
(`flow/chip/geometry_reduced.tcl`).

## Mended RTL

The clean-clone rehearsal of CI at e511b20 (`.ci/run` with an empty HOME, on a
machine shared with the first chip's signoff and the drop's partitions, 2,652
s in all) gives the reduced chip's figures on the mended RTL of the test chip
(runs/chip-reset-mends.md). The mended coder made the die 0.54 um taller,
183.384 x 146.340 um. At the first rehearsal the power grid then stopped with
PDN-0179 on a rail channel above the statistics memory, whose halo's top edge
fell 0.01 um under a rail; the memory is now placed on a row boundary
(395119a). At the second, the stock baseline and its rerun crashed
identically at the end of detailed routing on 5 threads (signal 11 in
`odb::dbITerm::setAccessPoint` under `drt::io::Writer::updateDbAccessPoints`).
The same routing session, from the same `4_3_hold.odb`, crashed on 4 threads
and routed on 3, so the end-to-end run now routes the stock runs on 3 threads
(e511b20).

| figure | value |
|---|---|
| `base`, `base2` | byte-identical `6_final.odb` (md5 5d02bc17...), rerun noise 0.0 ps |
| engine | 36.9 s, 6 stages, common targets 452.2 / 254.0 ps at SS / FF |
| round against stock | 26 of 29 bars |
| trunk capacitance | 147.6 fF against 239.6 fF, 38.4% less |
| guide checks | trunk 9 nets, refinement round 8 nets off their guides |

    skew half fast        met     11.6 ps (bound 22.5, stock 237.6)
    setup_wns func fast   MISSED  166.7 ps (stock 175.6, noise 0.0)
    hold_wns func fast    met     13.7 ps (stock 8.0, noise 0.0)
    setup_wns func slow   MISSED  17.3 ps (stock 18.2, noise 0.0)
    setup_wns half fast   MISSED  166.8 ps (stock 175.5, noise 0.0)
    setup_wns half slow   met     17.3 ps (stock -302.5, noise 0.0)
    bars: 26 passed, 3 failed

The hold miss at func FF of the earlier runs is gone, and three setup bars
miss instead. An end-to-end run of the mended RTL before 0a3ebdf, with the
stock runs on 2 threads, gave the trunk 166.8 ps and the stock tree 158.1 ps
at func FF, and met all 29 bars. The trunk's figure stayed and the stock
tree's rose. The paths behind the three misses were not traced.
tests/known_misses.txt lists the three bars.

## Two-tile floorplan

The figures below come from one end-to-end run at commit f5b9f67
(`E2E_CORES=6 tests/e2e/run.sh place routed`, two threads for each routed
chain), on partitions and views built at 78f4c2d from the same sources as
before, on a machine shared with full-chip runs (load 9 to 24 on 15 cores).
The placement was made twice, in two build folders, and came out byte for
byte the same.

| figure | two-tile floorplan | first floorplan |
|---|---|---|
| die | 183.384 x 145.800 um (26,737 um2) | 289.656 x 171.720 um (49,740 um2) |
| partitions | u_tile0 and u_tile1 (FN), u_coder0, u_coder1, u_dmux | 4 tiles (two FN), 2 coders, 1 dmux |
| top standard cells | 3,816, 607 um2, plus 10 fixed clock and held-net cells | 4,677, 752 um2, plus 10 |
| tap and end cells | 3,489 | 5,460 |
| nets after placement | 4,049 | |
| held nets, special shapes | phase_en 30, rst_coder_sync_n 54 | 28, 42 |
| held net length (um) | phase_en 83.3 (63.9 on M7), rst_coder_sync_n 102.1 (61.4 on M7) | 90.7, 112.7 |

The stock tree builder made a macro tree of five sinks on `clk_in`, a
register tree of 924 sinks with 69 buffers, and small trees for the two
coders and the two coder-domain flops. `base` and `base2` wrote
byte-identical `6_final.odb`, and their SPEF files differ only in the date
line, so the rerun noise is 0.0 ps in every figure. Both routes of every run
ended with 0 violations.

Measured by `calamansi::measure` (late view, ps):

| scenario | stock skew | stock setup / hold WNS | trunk skew | trunk setup / hold WNS | round skew | round setup / hold WNS |
|---|---|---|---|---|---|---|
| func slow | 71.8 | +8.0 / +7.1 | 7.8 | +17.1 / +31.0 | 7.8 | +13.7 / +34.6 |
| func fast | 38.0 | +155.3 / +14.2 | 6.9 | +169.4 / +12.9 | 6.9 | +170.3 / +13.3 |
| half slow | 454.9 | -252.4 / -28.3 | 13.3 | +16.9 / +30.9 | 13.2 | +13.7 / +34.6 |
| half fast | 239.9 | +155.3 / -40.1 | 9.2 | +169.4 / +12.9 | 9.2 | +170.3 / +13.3 |

The engine built the trunk with 6 stages in 62.6 s, every build check met,
common targets 467.8 / 263.8 ps at SS / FF. Its trunk nets measured 164.8
fF at SS. The refinement round resized one register leaf driver
(`ctr_buf_1904`, BUFx12f to BUFx16f) and left the trunk nets as they were,
because the measured skew of 13.32 ps was inside 0.90 B. Against the stock
tree the round meets 28 of 29 bars (`tests/e2e/bars.sh`):

    skew half slow        met     13.2 ps (bound 22.5, stock 454.9)
    hold_wns func fast    MISSED  13.3 ps (stock 14.2, noise 0.0)
    setup_wns func slow   met     13.7 ps (stock 8.0, noise 0.0)
    drc                   met     0 (stock 0)
    trunk capacitance     met     165.4 fF vs stock 237.4 fF, 30.3% less
    leaf capacitance      met     790.2 fF vs stock 949.9 fF
    bars: 28 passed, 1 failed

The one miss is hold at func FF, 0.9 ps short of the stock tree's on the
register window, the kind of miss the first floorplan had as well (7.6
against 8.2 ps). Both guide checks fail with 9 failures each, the trunk and
its round alike: seven trunk nets leave their guides (`ctr_net_1908` at 227
sample points on M5) and `ctr_net_1942` runs 45% short of the engine's
length. The held nets keep their wires.

### Causes met on the way

| symptom | cause | fix |
|---|---|---|
| the trunk's routes ended with 3 violations (Rect Only on M5) at `u_coder0/clk` | with 16 um channels the upper coders' bottom edge lay under a VDD and VSS pair of the M6 straps | 14 um channels, and `geometry_reduced.tcl` stops on a bottom edge within 0.5 um of a pair |
| every route of all four runs ended with a short of `cfg_wdata[5]` and VSS on M3, after about 55 stubborn iterations (18:49 of the stock main route's 1:15:03 of CPU) | the core reached the top edge, so the top rail's via stacks at the M5 straps lay on the edge, where the pin placer put the pin | the core stops 0.54 um below the top edge; `make -C flow/chip pin-check`, run in CI's placement stage, fails on a signal pin over a supply shape (it named `cfg_wdata[5]` on the earlier placement) |

## First floorplan

### Placement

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

### Stock baseline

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

### Causes met on the way, and fixes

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

## Clean-clone rehearsal at dcea256: six bars missed

The rehearsal of the coder rate mend (new coder RTL, the logger's registered
handshake, the tile moved 0.27 um down by the strap rule, views with a
clock-pin capacitance range) met 23 of 29 bars; trunk capacitance 149.1 fF,
37.9% below the stock tree's 240.1 fF; skew 10.6 ps at most. The six misses
were traced by re-timing the rehearsal's saved databases and parasitics one
mode and corner a session, as `calamansi::measure_session` does (scripts not
committed); the re-timing gave back all eight setup and hold WNS figures.

| bar | trunk | stock | cause |
|---|---|---|---|
| setup WNS func SS | -5.9 ps | -2.8 ps | `out_ready` to `u_stage_pins.m_data`: the stock tree clocks those registers 13.8 ps after its mean register, the trunk 5.2 ps before its own, so the clock term is 10.1 ps worse; the trunk's data path is 4.7 ps shorter |
| setup TNS func SS | -42.5 ps | -2.8 ps | the same path, 13 endpoints against 1 |
| setup WNS func FF, half FF | 151.8, 151.9 ps | 177.3, 176.8 ps | the same path: the stock run's setup repair saw 82 violators on estimated parasitics and split the 60-load net of `place474` into three; the trunk run's saw 2 and left it, so its data path is 20.5 ps longer (98 ps slew at the next gate against 28) |
| hold WNS func FF | 10.4 ps | 11.7 ps | `pix_data` to `u_stage_far.skid_data[1]` of tile 1, at the post-route hold repair's 10 ps margin: the trunk's clock term is better by 9.8 ps, but it carries 10.9 ps less hold padding and its BUFx4 leaf of 19 registers gives 27 ps of clock slew (hold time +3.5 ps) |
| hold WNS half SS | 25.0 ps | 40.4 ps | the same trunk path (25.0 ps in both modes); the stock's worst func path (17.7 ps) is relaxed by the half mode's multicycle, so its half worst is another path |

Both runs repair setup to 0 ps on estimated parasitics, which extraction
reads 6.5 ps (trunk) and 3.3 ps (stock) worse. A setup margin in the shared
post-placement repair would change the stock baseline as well; it was not
tried. The e511b20 layout was not kept, so the change against it is
inferred: the four setup bars are on a path that the logger change left as
the only load of `out_ready` besides the output stage.

## Clean-clone rehearsal at 9e6386d and 43e0224: five bars missed

The word-pair coder grew the reduced coder, so the reduced die grew to
186.192 x 154.980 um and the dmux, centred in its two-row slot, fell under an
M6 strap pair; the first run of the rehearsal at 9e6386d stopped in
placement. 43e0224 moves the dmux two rows up by the same rule as the other
partitions, and the reduced stages were run again in the same clone.
Trunk capacitance 192.4 fF, 20.9% below the stock tree's 243.3 fF; skew
15.7 ps at most; 24 of 29 bars.

| bar | trunk | stock |
|---|---|---|
| setup WNS func FF | 154.2 ps | 157.9 ps |
| setup WNS half FF | 154.4 ps | 157.8 ps |
| setup WNS func SS | -1.4 ps | 10.5 ps |
| setup TNS func SS | -2.1 ps | 0.0 ps |
| hold WNS half SS | 40.6 ps | 41.5 ps |

The hold bars at func FF, which missed at dcea256, are met (15.2 against
13.1 ps), since the post-route hold repair now works to 15 ps. The misses
were not traced on this layout. The guide checks fail on six nets each
(trunk and refinement round).

A second clean-clone rehearsal at f26e0e8 (`.ci/run` with an empty HOME)
passed 17 suites with 3 known misses and nothing failed, in 3,237 s beside
the first chip's two whole signoffs, and gave the same bars as 43e0224.
