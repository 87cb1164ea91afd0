# Coder rate mend and the first chip laid out again: base11, rerun11, trunk20

The coder's frame hold of the last round (runs/chip-reset-mends.md) stalled
its input in a stream of frames, the netlist drop's coder missed the 750 ps
clock, and the first chip's `trunk19` failed three checks that `trunk18` had
passed. This round mends each cause and lays out the first chip once more,
from committed files, on 2026-12-25, on the machine of the previous round
(15 cores, 47 GB), with the build folder of that round.

## Coder input rate

The output buffer kept every word of an open frame in its memory. Its reads
went ahead of the packer's writes, so when a frame closed the buffer read
the memory every cycle and the packer, and through it the input, stopped
until the frame had drained. Once input words were in the input memory, the
input took one word in two cycles until the source paused.

Mend (102a9e5, a8e71c5):

- The packer's words that do not bypass the memory wait one cycle in a stage
  register and are written from there. The staged word takes the port ahead
  of a read, except in the cycle after a write, which goes to a read if one
  is wanted; the packer holds off in that cycle only (`push_hold`). The
  memory's address, enable and write data now come from registers.
- An open frame is released once the buffer holds 256 of its words, head
  queue included, so that the memory keeps room while the release starts.
- `pop_ready`, a flop holding the next state of (head queue not empty) and
  (a closed frame pending or the open frame released), replaces the release
  logic on the path from `m_ready` into the head queue.

The coder bench's new scenarios (written from the manual, 6c4741f and the two
commits before it), on the RTL before the mend (7d5f22f) and after:

| scenario, `LANES=4` | first, before | drop, before | both, after |
|---|---|---|---|
| `frame_stream`: 20 frames of 16 zero words, `cfg_k` 3 | 320 words in 583 cycles, `s_ready` low in 263 | 515 cycles, low in 195 | 320 cycles, never low |
| `frame_stream_long`: 20 frames of 200 zero words, `cfg_k` 1 | 4,000 words in 7,718 cycles | 7,748 cycles | 4,000 cycles |
| `open_frame_hold`: an open frame of 100 words at `cfg_k` 7 | passed | passed | passed |

At `LANES=1` both streams passed before and after. `tb/coder/run.sh`: 48 of
48 scenarios pass on the mended RTL (12 scenarios, both versions, both
widths).

The rate probe `tb/coder/rate/rate.sh` (figures only) gives, at `LANES=4`:

| stream | 28ac02b | 7d5f22f | first, mended | drop, mended |
|---|---|---|---|---|
| 20 frames of 16 words, `cfg_k` 3 | 320 | 584 | 320 | 320 |
| 20 frames of 200 words, `cfg_k` 1 | 4,000 | 7,719 | 4,000 | 4,000 |
| one frame of 1,500 words, `cfg_k` 3 | 1,500 | 2,547 | 1,500 | 1,500 |
| 20 frames of 51 words, `cfg_k` 3 | 1,930 | not run | 1,930 | 1,722 |
| 10 frames of 21 lines of 51 words, `cfg_k` 4 | 19,270 | 22,441 | 20,971 | 20,951 |

The last two streams do not run at one word a cycle, before the hold or
after it. A 51-word frame at `cfg_k` 3 closes with 48 bits waiting, so the
packer sends two words before the next frame's first codes and the pipeline
stops for a cycle; once the input's head queue is full, input words go to
the input memory and the input takes one word in two cycles. At `cfg_k` 4 a
pixel word codes to 20 bits, and the words of a held frame pass the output
memory's single port twice, so the port, not the packer, sets the rate.

## Netlist drop's coder at 750 ps

The release term on the `m_ready` path is gone in both versions
(`pop_ready`). The drop's coder then needed three more changes, each found in
the report of a build:

| build | change | worst setup at SS | path or failure |
|---|---|---|---|
| 1 | staged buffer, `pop_ready` (a8e71c5), die 54.374 um | -13.8 ps (flow) | `m_ready` through a 128-load net into the shift head queue's selects |
| 2 | output head queue as a ring (7e6d3ba), die 54.594 um (86445e8) | -70.3 ps (signoff), slew 0.377 ns at 53 pins (limit 0.32) | the input flag queue's read index (103 loads) through its 16-way read multiplexer and the flag compare to the residual registers |
| 3 | registered tag head, a drop copy of `coder_tags`, and `SLEW_MARGIN` 20 (d6520b5) | -25.1 ps (flow) | the output buffer's stored count through the `read_wanted` compare and `push_hold` into the packer's emit and the pipeline's advance |
| 4 | `read_wanted` from a flop holding its next state (5fc7ec0) | -8.6 ps (flow) | `string_sof` through the emit decision (100 loads) into the accumulator's shifter amount |
| 5 | a 15 ps setup margin before routing (13f2d85) | -24.3 ps (flow) | the same, through two nets of 100 and 108 loads; the margin was taken out |
| 6 | the packer shifts each string to the fill before the emit decision (d6412e1) | -0.58 ps (signoff, 3 endpoints, 1.5 ps in all), slew 0.338 ns at 25 pins | `k` to `code`; the slew on the inverted fill bit 2, 108 loads on one BUFx10 |
| 7 | the drop's own constraints with `set_max_fanout 32` (ad09a5f, and ccf484c, which declares two signals before their use) | +5.8 ps (signoff), hold +20.4 ps at FF, no slew over | met |

Builds 2 and 6 were signed off whole (`signoff run signoff/coder-drop.toml`);
the flow's figure is its final report after routing. The drop's die and
core follow the mended first version's, 54.594 um square, since the staged
buffer grew it by 0.22 um. Each change keeps what the coder sends: the
drop's coder bench passed 24 of 24 after each, and the drop's rate probe
figures stayed as above.

## First chip: changes for the new layout

- Statistics logger (daf8167): it reads the output handshake through a
  register (fire, first, last, input number and the 16-bit fold), so
  `out_ready` reaches only the output stage and that register. On `trunk19`
  the path `out_ready` to `log_entry[8]` lost 77.8 ps to the clock (the
  reference's late arrival 524.9 ps against the capturing flop's early 447.1
  ps) and carried two hold buffers (71 ps at SS) that the post-route hold
  repair put on its shared enable for the port's zero minimum delay; `base10`
  had no hold buffers there and met it (+15.8 ps). Three output-stage
  endpoints (`u_stage_pins.m_data`, -3.4 ps at worst on `trunk19`) carry two
  such buffers from the repair before routing and must see `out_ready` in
  the same cycle, so they are not changed.
- Frame counts (16b0bdc): 5 bits, the 17 frames a coder holds and the
  drop's 29 (runs/chip-mutants.md).
- Chip bench (96fcb1a) and the proof for the dmux's idle inputs (45b6a0d),
  runs/chip-mutants.md.
- Views (dbc68f2, 29168dc): the clock pin carries its port net's
  capacitance range. With the net's max alone, the early view drove the
  last trunk buffer heavier than flat timing, which takes the cells' pin
  capacitance at the low end of its range there: on `trunk19` the dmux's
  early port arrival at SS stood 4.84 ps off flat timing. With the range in
  copies of the dmux's and tiles' slow views, the spread of `trunk19`'s
  slow early view fell from 2.33 to 1.76 ps (a timing run on the saved
  layout; the fast corner was not tried).
- Reduced chip geometry (10e3606): a partition whose centred bottom edge
  falls under an M6 strap pair moves by the fewest 0.27 um rows that clear
  it; the grown reduced coder had put the tile's edge under a pair, and the
  clean-clone rehearsal stopped there.

## Runs

    make -C flow coder VARIANT=full
    make -C flow -j3 views VARIANT=full
    make full-signoff-partitions SIGNOFF_RUNS=coder-full
    make full-first          # base11, rerun11, trunk20
    make drop-partitions

The tile and the dmux were not hardened again (their stamps held); their
views were written again, since the view flow changed.

| partition | cells after synthesis | setup at SS | hold at FF | static drop | whole signoff |
|---|---|---|---|---|---|
| coder | 8,391 | +8.2 ps | +17.2 ps | 0.22% | PASS, 26 checks |
| tile, dmux | as on the mended layout (runs/chip-first-mended.md) | | | | not run again |

## Stock runs and trunk

`base11` and `rerun11` routed byte-identical (`6_final.odb` md5
01b2d305...), so the rerun noise is 0.0 ps; placement `3_place.odb` md5
e422806b.... The engine built `trunk20` in 68.9 s on one thread, with common
targets of 503.7 ps at SS and 279.9 ps at FF and every check of the build
met. Its measured skew stayed inside 0.9 B, so no refinement round ran.
`tests/e2e/compare.py` against `base11` with `rerun11`:

    skew func slow        met     13.6 ps (bound 22.5, stock 120.5)
    skew func fast        met     13.6 ps (bound 22.5, stock 74.9)
    skew half slow        met     6.5 ps (bound 22.5, stock 530.8)
    skew half fast        met     13.6 ps (bound 22.5, stock 295.8)
    stages func           met     [6] (stock [4, 5, 6, 7, 9])
    stages half           met     [6] (stock [4, 5, 6, 7, 9, 17])
    setup_wns func fast   met     160.9 ps (stock 156.2, noise 0.0)
    hold_wns func fast    met     10.2 ps (stock -24.0, noise 0.0)
    setup_wns func slow   met     -11.2 ps (stock -29.1, noise 0.0)
    setup_tns func slow   met     -11.2 ps (stock -594.8, noise 0.0)
    hold_wns func slow    MISSED  11.3 ps (stock 13.3, noise 0.0)
    setup_wns half slow   met     -11.7 ps (stock -375.3, noise 0.0)
    hold_wns half slow    met     10.9 ps (stock -51.8, noise 0.0)
    drc                   met     3 (stock 3)
    trunk capacitance     met     233.8 fF vs stock 349.0 fF, 33.0% less
    bars: 28 passed, 1 failed

| figure (late view, func) | stock `base11` | `trunk20` |
|---|---|---|
| port arrival mean, SS / FF | 465.4 / 281.3 ps | 506.9 / 289.0 ps |
| registers min / mean / max, SS | 448.7 / 497.7 / 562.9 ps | 509.6 / 529.9 / 544.8 ps |
| registers min / mean / max, FF | 241.4 / 294.4 / 358.5 ps | 260.4 / 284.0 / 298.6 ps |

Paths, from a re-timing of the saved databases and parasitics one mode and
corner a session, as the measurement does (func, SS; scripts not committed):

- Setup, `trunk20`: one endpoint below zero, `out_ready` to
  `u_stage_pins.m_data[27]`, -11.2 ps. The input delay counts from the
  register nearest the mean arrival (`u_stage_mux.m_data[22]`, late 529.1
  ps); the capturing flop's early arrival is 466.2 ps; the data path carries
  two hold buffers (`hold1600`, `hold2478`, 65 ps) for the port's zero
  minimum delay. The next endpoint has +1.9 ps. The logger's endpoints no
  longer appear.
- Hold, `trunk20`: `cfg_addr[2]` to `write_address[2]`, +11.3 ps, through
  four hold buffers; `base11`'s worst is `u_stage_end.skid_data[30]` of
  chain 1, +13.3 ps. The bar misses by 2.0 ps with hold positive.

## Checks

- Guide check (`make -C flow/trunk check-trunk`): FAIL, 9 lines: eight nets
  off their guides (`ctr_net_3438` at 42 sample points on M5, `ctr_net_3430`
  at 25 on M7) and `ctr_net_3411` 11.4% short of the engine's length.
- Cross-check against flat timing: PASS. The spread of port differences is
  1.05 to 1.79 ps over the eight mode, corner and view cases (tolerance
  2.25 ps), the largest port difference -2.23 ps (`u_tile1/clk`, func SS
  late). Flat timing gives setup +0.52 ps and hold -11.50 ps at func SS,
  where signoff with the views gives -11.23 and +11.32 ps. The flat hold
  path is `cfg_addr[2]` to `write_address[2]`: its input delay counts from
  the register nearest the mean arrival, which flat timing picks among the
  partitions' registers as well (`u_tile0/output_queue.body[5][1]`, early
  440.1 ps, against the top register at 462.9 ps in signoff).

## Whole signoff

`base11`, `signoff run signoff/chip.toml -D arrangement=first -D run=base11`
(`make -C flow/chip signoff ARR=first RUN=base11 RECORD=1`): FAIL, 20 passed;
failed slack (setup -29.1 ps at func SS on 51 endpoints, `out_ready` to
`u_stage_pins.m_data[13]`; -375.3 ps at half SS, `coder_up` to the coders'
input stages; hold -24.0 ps at func FF, `pix_valid[0]` to tile 0's far
stage, and -64.9 ps at half FF, `k` to the coders' `cfg_k`) and clocks (port
skew 57.1 ps against 37.5 ps, 71 of 286 port registers over); open routing,
drc (two V1.M2.EN.2 markers at the held nets' tap cells), lvs, parasitics
and exceptions on their pending rows; static drop 2.67%, inside the top's
share of 4%. Mutants: 27 of 30 caught (90%) and control logic 18 of 20. The
three survivors of the main draw are the dmux's idle-input mutants of
runs/chip-mutants.md (12, 13 and 18 in this draw), which signoff leaves
untried because the design is too large, and which tests/mutants/run.sh
proves unchanged while the inputs are tied idle. The two control survivors
are the statistics memory's write enable stuck at 1 and `!out_free` stuck
at 1 in coder 0's dmux-side stage; neither is answered.

`trunk20`, `signoff run signoff/chip.toml -D arrangement=first -D
run=trunk20`: FAIL, 21 passed; failed slack alone (setup -11.2 ps at func SS
and -11.7 ps at half SS, one endpoint each, `out_ready` to
`u_stage_pins.m_data[27]`; hold +10.2 ps); clocks PASS (port skew 20.7 ps);
open routing (three Rect_Only markers on `ctr_net_3409` on M5, and the
partitions' taps), drc (the same two V1.M2.EN.2 markers as `base11`), lvs,
parasitics and exceptions on their pending rows; static drop 2.67%; mutants
the same draw as `base11`, 27 of 30 and 18 of 20. `trunk19` had failed slack
on 8 endpoints and mutants; `trunk18`, on the RTL of 28ac02b, was OPEN with
nothing failed.

## Netlist drop's partitions

`make drop-partitions` after build 7: the drop's coder (11,320 cells after
synthesis, 80.3% utilization at the first version's die) passed every check
of its whole signoff but slack, 25 passed, and slack failed only on the
pending row of the earlier miss, under which nothing failed any more: setup
+5.8 ps at SS, hold +20.4 ps, electrical PASS, static drop 0.29%, mutants
86.7% and control 100%. With the row removed from signoff/pending, slack and
electrical pass (`signoff run signoff/coder-drop.toml --only
slack,electrical`). The drop's dmux, whose RTL did not change, kept its
hardening; its whole signoff with the new views is OPEN with 25 passed, on
its pending row for the static drop (1.58% on VSS against the partitions'
1%), not traced. The dropped chip was not laid out again.
