# Coder output memory of word pairs, and the first chip laid out again: base12, rerun12, trunk21

After the last round the coder still halved its input in two kinds of
frame stream, and the first chip's `trunk20` failed setup at SS on one
endpoint and missed the hold WNS bar at func SS. This round mends both
causes in the coder, changes the chip flow's hold repair, and lays out the
first chip once more from committed files, on 2026-12-25, on the machine of
the previous rounds (15 cores, 47 GB).

## Coder input rate

Two causes, both in the first version and the netlist drop:

- Codes of more than 16 bits a pixel word. Every word of a held frame that
  does not fit in the head queue is written to the output memory and read
  back through its single port, two port cycles a word. Above half a coded
  word per pixel word the port was short, the packer was held, and the input
  head queue filled until input words went to the input memory, whose single
  port then halved the input for as long as the source streamed.
- A frame that closes with 33 to 64 bits waiting. The packer sent a full
  word, then the last word, and took the next frame's codes a cycle late.
  The lost cycle reached the input memory the same way.

Mend (14820d9, 6350c06):

- The output buffer (`rtl/coder/coder_pairs.sv`, used by both versions) keeps
  two words a row in a `fakeram7_128x64`, which has the area of the
  `fakeram7_256x32` it replaces. Words gather as a forming word and a full
  pair, a pair is written as one row and a read brings a row into the head
  queue, so a word costs one port cycle in all. A pair that must make room
  for the next word is written ahead of a read; such writes come at most
  every other cycle, so nothing holds the packer but the full flag. The
  head queue is 6 words in the first version and an 8-word ring in the drop.
- The packer sends the full word of a frame that closes with 33 to 64 bits
  waiting and keeps the padded remainder as a pending last word, which
  leaves in the next cycle; the next frame's string is taken in the closing
  cycle. (6350c06 widens the bound's compare, which wrapped at `LANES=1`.)
- `coder_buffer.sv` lost its staged mode, which only the output used; the
  drop now uses the first version's file with a 7-word head queue.

The coder bench's nine new scenarios (a5f25f0 and the commit before it,
written from the manual's rate rule and the streams that broke it), before (5528ade) and after:

| scenario | words | first L4 before | drop L4 before | first L1 before | drop L1 before | after, every build |
|---|---|---|---|---|---|---|
| `frame_stream_k4` | 320 | 598 | 578 | 320 | 320 | words = cycles |
| `frame_stream_long_k4` | 4,000 | 7,758 | 7,738 | 4,000 | 4,000 | words = cycles |
| `frame_stream_long_k5` | 4,000 | 7,774 | 7,762 | 4,000 | 4,000 | words = cycles |
| `frame_stream_long_k6` | 4,000 | 7,780 | 7,770 | 4,000 | 4,000 | words = cycles |
| `long_frame_k7` | 1,500 | 2,726 | 2,718 | 1,500 | 1,500 | words = cycles |
| `frame_close_k0` | 340 | 637 | 565 | 340 | 340 | words = cycles |
| `frame_close_long_k2` | 1,020 | 1,929 | 1,721 | 1,020 | 1,020 | words = cycles |
| `frame_close_long_k3` | 1,020 | 1,929 | 1,721 | 1,020 | 1,020 | words = cycles |
| `frame_close_k7` | 340 | 642 | 634 | 637 | 565 | words = cycles |

Before the mend 20 of the 36 new runs failed (every `LANES=4` run and
`frame_close_k7` at `LANES=1`). After it `tb/coder/run.sh` passes 84 of 84
(21 scenarios, both versions, both widths, seed 1). Seeds 2 to 4 fail only
`stalled_output`, whose figure depends on the random pixels (below).

The rate probe `tb/coder/rate/rate.sh` gives one word a cycle and `s_ready`
never low in both versions for every listed stream, the 21 lines of 51 words
at `cfg_k` 4 included (10,710 cycles for 10,710 words; 20,971 before). Short
frames of 1, 2, 3 and 5 words at `cfg_k` 6 and 7 were also run with the probe
in a scratch folder and took one word a cycle.

The packer's pending last word lets a stalled output take one more frame.
`stalled_output` at seeds 1 to 12 took 15 to 17 one-word frames (first,
`LANES=4`), 27 to 29 (drop), and 17 and 29 at `LANES=1`; by structure a
coder holds at most 18 frames and the drop's 30, inside the top's 5-bit
counts. run.sh's figures for seed 1 are now 17 and 27, and the drop's signoff
bench entry at seed 8 takes 29.

## Coder timing

The first build of the word pairs kept a shifting head queue in the first
version. Its reduced variant then missed 750 ps by 4.06 ps on `m_ready` to
the queue (+23.2 ps on the RTL before), and the drop, still on the old die,
missed by 14.7 ps on `m_ready` to its frame-end tags and by 2.9 ps on the
fill to the input queue. The second build (7ec4c48) makes the head queue a
ring in both versions, so `m_ready` moves only an index, and
`take` selects between two fit compares of flops instead of adding the
string length to the placed fill. The drop's die follows the first
version's, which the new buffer grew from 54.594 to 57.618 um.

| build, ORFS final report at SS | worst setup | TNS |
|---|---|---|
| first version, full (whole signoff below) | +0.92 ps | 0 |
| first version, reduced | +20.84 ps | 0 |
| drop | +7.89 ps | 0 |

The first version's worst path is the fill to the accumulator through the
string shifter, whose amount is the fill after the emit decision; the drop
shifts first and has 7 ps more.

`coder-full` whole signoff (`make full-signoff-partitions
SIGNOFF_RUNS=coder-full`): PASS, 26 checks, 10,128 cells after synthesis,
setup +0.9 ps, hold +19.9 ps, 1,287 timed endpoints. Its mutants check
passed with two survivors in the new buffer, both changing only when words
reach the head queue: the occupancy's low bit stuck at 1 and the pair's
direct move stuck off. No bench scenario measures the buffer's latency.

## Chip flow: hold repair

A re-timing of `trunk20`'s and `base11`'s saved layouts (one mode and corner
a session, as the measurement does; scripts not committed) gave the causes:

- Setup, `out_ready` to `u_stage_pins.m_data[27]`, -11.2 ps at func SS. The
  capturing flop is 5 ps after the reference register in the late view; the
  62.5 ps between the reference's late arrival and the flop's early one is
  mostly the 5% derate on the 450 ps of trunk the two share, since the
  timer gives no common-path credit between an input delay's reference pin
  and the capturing clock. Of its two hold buffers (65.4 ps at SS),
  `hold1600` came from the half-mode hold repair after placement and
  `hold2478` from the repair at the global-route estimate, both at a 15 ps
  hold margin. Hold on the path was +80.5 / +33.4 ps at SS / FF; without
  `hold2478` about +52.6 / +19.5. `base11` had no buffer there.
- Hold bar, `cfg_addr[2]` to `write_address[2]`, +11.3 ps at func SS against
  `base11`'s +13.3 ps on another path. Its four buffers came from the repair
  after placement; routing took it to 11.3 ps, and the post-route repair's
  10 ps margin left it there.

Changes (ec8a1c0, 30939b3), in the flow that the stock baseline and the
trunk share: the hold repairs before routing keep 15 ps of setup
(`-setup_margin 15`), and the hold repair on extracted parasitics uses the
15 ps margin of the repairs before it. Neither was tried on a routed layout
before this round's runs.

`coder-drop` whole signoff of the build of c7e5708, run at 7798b50 (`make full-signoff-partitions
SIGNOFF_RUNS=coder-drop`, the drop's views written after it): PASS, 26
checks, 12,537 cells after synthesis at the first version's die, setup
+7.1 ps, hold +16.2 ps. Its mutants check passed with the same two buffer
survivors and two of the drop's own (a tag queue's bypass compare stuck at
1, and the `m_valid` reset term stuck at 1).

## First chip: base12, rerun12, trunk21

The coder's views were written again (`make -C flow views-coder` and
`views-typical-coder`, VARIANT=full), the tile's and dmux's kept, and the
first chip placed and run by `make full-first` at 9e6386d. The coder's new
die moved the partitions of the first arrangement; the placement met the
strap rule without a move. The trunk run was started by hand beside the
stock routes, once the placement and its bundle existed, with the command
that `make full-trunk` gives (`make -C flow/trunk trunk ARR=first
RUN=trunk21`), and the steps after it as in `full-trunk`. `base12` and
`rerun12` are byte-identical (6_final.def and 5_3_fillcell.odb, md5
2c020d1e and 7914cf9f), and every measured figure is equal.

Engine: 70.9 s on one thread beside two routed runs and a CI rehearsal;
common targets 296.6 ps at FF and 531.7 ps at SS. Measured skew 19.9 ps at
most (func SS), under 0.9 B (20.25 ps), so no refinement round was run and
`trunk21` is the final run.

| bar (func unless noted) | `trunk21` | `base12` |
|---|---|---|
| skew SS / FF | 19.9 / 16.6 ps | 134.3 / 82.3 ps |
| stages | 6 | 5 to 10 |
| setup WNS SS | +5.3 ps | -14.0 ps |
| setup TNS SS | 0.0 | -124.9 ps |
| hold WNS SS | +24.9 ps | +16.9 ps |
| setup WNS FF | +138.4 ps (missed) | +148.6 ps |
| hold WNS FF | +7.8 ps | -29.7 ps |
| hold WNS half FF / half SS | +7.8 / +24.9 ps | -73.1 / -53.1 ps |
| trunk capacitance at SS | 257.1 fF | 335.7 fF (23.4% less) |
| router DRC | 0 | 0 |

28 of 29 bars are met. The `out_ready` setup endpoint at SS and the hold bar
at func SS, which `trunk20` failed, are met: the path to
`u_stage_pins.m_data` no longer appears among the setup endpoints below
+5 ps, and the hold repair's new margins leave the trunk's worst hold at SS
at +24.9 ps.

The bar missed is setup WNS at func FF, 138.4 against 148.6 ps (a re-timing
of both saved layouts at func FF, one corner a session, with
report_checks). Both worst paths are the same: the core reset synchronizer
`core_sync[1]` through `stat_ready`, an output whose budget counts from the
mean-arrival register. The data paths are equal (195.7 and 193.5 ps). The
trunk clocks `core_sync[1]` 20.9 ps after its reference register (309.6
against 288.7 ps), the stock tree 12.9 ps after its own (316.6 against
303.7 ps), so the trunk's clock term is 8 ps worse. No attempt was made on
this bar in this round.

Guide check (`make -C flow/trunk check-trunk`): FAIL, 10 nets off their
guides (`ctr_net_3473` and `ctr_net_3457` on M5 and M6 among them).

Cross-check against flat timing (`make -C flow/crosscheck ARR=first
RUN=trunk21`): PASS, spread of port differences 1.07 to 1.90 ps over the
eight mode, corner and view cases (tolerance 2.25 ps), largest port
difference -2.22 ps (`u_tile1/clk`, func SS late). Flat timing gives setup
+0.52 ps and hold +21.4 ps at func SS, and setup +152.0 ps and hold +7.84 ps
at func FF, where signoff with the views gives +5.26, +24.85, +138.44 and
+7.84 ps.

## Whole signoff

`make -C flow/chip signoff ARR=first RUN=trunk21 RECORD=1` and the same for
`base12`, side by side:

| check | `trunk21` | `base12` |
|---|---|---|
| slack | PASS, setup +5.2 ps, hold +7.8 ps | FAIL, setup -14.0 ps at func SS (24 endpoints, `out_ready` to `u_stage_pins.m_data[32]`), -459.9 ps at half SS, hold -29.7 ps at func FF |
| clocks | PASS, port skew 20.0 ps | FAIL, port skew 58.3 ps against 37.5 ps |
| mutants | 26 of 30, control 18 of 20 | 26 of 30, control 18 of 20 |
| static drop | 2.67% | 2.68% |
| routing | FAIL on the pending row alone | FAIL on the pending row alone |
| drc, LVS, parasitics, exceptions | OPEN on their pending rows | OPEN on their pending rows |
| verdict | FAIL, 22 passed | FAIL, 20 passed |

The routing check failed only because nothing failed under the pending row
of the three Rect_Only markers at `u_coder1`'s clock pin any more: the new
coder die moved the coders' bottom edges off the M6 strap pair. The row was
removed, and `signoff run signoff/chip.toml --only routing` then passed on
both runs (4 of 4 items), so with the committed pending list `trunk21`'s
whole signoff is OPEN with nothing failed, as `trunk18`'s was, and
`base12`'s fails on slack and clocks. The drc row's marker positions were
updated to the new layout (224.40 and 226.41, 128.60 um).
