# Partition views

Views are made with `make -C flow/views BLOCK=... VARIANT=...` and checked, with
the tree-builder probe, by `tests/views/run.sh`. A layout is named by the first
12 hex digits of the SHA-256 of its `6_final.odb`, as built by
`make -C flow BLOCK VARIANT=...`. Figures come from `build/views/BLOCK-VARIANT/`
(`latency.json`, the Liberty views, `logs/`) and from
`build/views/tests/probe-BLOCK-VARIANT/probe.log`.

The current figures are from `tests/views/run.sh` at commit 947d37c, with every
partition's flow finished: 29 passed, 0 failed, in 4 min 53 s on two cores.

## Latency tables

Late and early means in ps, each derated once, at port slews of 20 and 80 ps.

| view | layout | sinks | pin cap slow / fast, fF | slow late 20 / 80 | slow early 20 / 80 | fast late 20 / 80 | fast early 20 / 80 |
|---|---|---|---|---|---|---|---|
| tile-full | a473da214f25 | 1783 | 9.729 / 10.644 | 188.22 / 198.34 | 159.42 / 168.86 | 126.40 / 131.47 | 107.37 / 112.13 |
| coder-full | 553f642f953c | 928 | 8.334 / 9.248 | 139.80 / 150.60 | 116.82 / 126.83 | 90.52 / 96.00 | 76.29 / 81.40 |
| dmux-full | 08f55a022acc | 1637 | 7.899 / 8.742 | 189.53 / 207.96 | 157.96 / 174.88 | 116.49 / 125.85 | 97.28 / 105.90 |
| tile-reduced | b3a9026703b7 | 637 | 9.491 / 10.405 | 138.04 / 149.09 | 116.13 / 126.31 | 91.37 / 97.01 | 77.41 / 82.63 |
| coder-reduced | 6dae4e96e9d2 | 561 | 7.537 / 8.451 | 129.90 / 140.93 | 109.07 / 119.28 | 83.92 / 89.53 | 71.02 / 76.24 |
| dmux-reduced | 5752bc2509c6 | 1093 | 6.772 / 7.615 | 182.63 / 201.43 | 150.80 / 167.98 | 108.47 / 118.14 | 90.32 / 99.20 |

Every partition's sinks include its two fakeram macros, which the timer counts
as registers by their checks. The pin capacitance is the port net's wire and
pin capacitance from the SPEF.

From 20 to 80 ps of port slew the slow late mean grows by 10.1 to 18.8 ps and
the fast one by 5.1 to 9.7 ps, the dmux most. Against a bound of about 22.5 ps
this confirms that one latency figure per partition is not enough. The spread
inside a block (late max minus min at 20 ps, slow corner) is 12.2 ps for the
reduced coder, 20.5 ps for the full coder, 22.0 ps for the reduced tile, 25.9
ps for the reduced dmux, 29.8 ps for the full tile and 39.1 ps for the full
dmux.

Earlier layouts, whose views were made and checked the same way:

| view | layout | made at | slow late 20 / 80 | fast late 20 / 80 |
|---|---|---|---|---|
| dmux-reduced | first run of `flow/dmux` (2eb268e), hash not kept | 40cc659 | 185.78 / 204.47 | 111.11 / 120.69 |
| tile-reduced | e12d69fd9180, before the line buffers' derate | 387b4a2 | 138.85 / 150.00 | 92.02 / 97.72 |
| tile-full | 1c326d6af643, 1775 sinks | 9a9e866 | 186.67 / 197.06 | 124.43 / 129.66 |

The reduced tile moved by less than 1 ps between its layouts, the reduced dmux
by about 3 ps and the full tile by under 2 ps.

## Timing models

`write_timing_model` wrote the clock-tree-path arcs itself in every view, as
positive-unate scalars at the 40 ps model slew, so no generator was needed.
The view check found every maximum arc equal to the table's late max over 1.05
and every minimum arc equal to its early min over 0.95, within 0.5 ps plus 1%.

| view | slow min rise | slow max rise | fast min rise | fast max rise | fast / slow, clocked arcs |
|---|---|---|---|---|---|
| tile-full | 157.82 | 195.14 | 102.81 | 133.43 | 0.596 to 0.684 |
| coder-full | 120.15 | 145.12 | 76.22 | 96.30 | 0.573 to 0.664 |
| dmux-full | 162.15 | 211.64 | 95.12 | 138.10 | 0.526 to 0.653 |
| tile-reduced | 114.75 | 142.76 | 70.77 | 96.54 | 0.600 to 0.676 |
| coder-reduced | 114.39 | 133.50 | 71.09 | 87.73 | 0.569 to 0.657 |
| dmux-reduced | 156.13 | 193.55 | 88.92 | 121.82 | 0.536 to 0.629 |

The last column is the range of fast over slow first table values over every
clock-to-output and clock-tree-path arc, which the corners check holds to 0.9.

Each session log shows the SDC's `set_driving_cell` commands dropped before
the model was written (114 for the full tile, 90 for the reduced one, 41 and 17
for the coders, 147 for each dmux). Where the SDC derates the memories by 10%
(every partition but the reduced dmux, whose layout predates it), the model
session shows that derate kept relative to the design's:

```
views: set_timing_derate -cell_delay -early 0.9474 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
views: set_timing_derate -cell_delay -late 1.0476 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
```

`write_timing_model` leaves the semicolon off the cell's `area` line, which
OpenSTA reads without a message.

## Two corners in one session

`tests/views/run.sh tile-reduced` at commit 437c31e also wrote the reduced
tile's fast view (layout e12d69fd9180) in one session with both corners loaded
(`tests/views/two_corners.tcl`). Its clock-tree-path arcs came out right
(70.34 and 101.17 ps), but every clock-to-output arc kept the slow corner's
delay:

| arc, first table point | slow view | fast view, own session | fast view, both corners loaded |
|---|---|---|---|
| `m_valid` rising_edge | 262.96 | 157.87 | 263.00 |
| `s_ready` rising_edge | 245.14 | 145.90 | 248.42 |

A top timed with that view would see the tile's outputs about 105 ps late at
the fast corner, which hides hold misses.

The first form of the corners check only asked for each fast arc to be below
the slow one. In a run of `tests/views/run.sh coder-reduced dmux-full
coder-full` with the check of commit 437c31e, the two-corner view of the
reduced coder passed it, because its output buffers were timed fast while the
clock-to-output inside was slow:

| `m_valid` rising_edge, first point | ps | fast / slow |
|---|---|---|
| slow view | 225.05 | |
| fast view, own session | 128.12 | 0.57 |
| fast view, both corners loaded | 223.26 | 0.99 |

The check now holds every fast arc to at most 0.9 times the slow one. The
two-corner views of the reduced tile, the reduced coder, the full coder and
the reduced dmux fail it, and no view made in its own session comes above
0.684.

## Tree builder at a small top

The probe places two copies of a slow view and 16 registers, and runs the
stock `clock_tree_synthesis` with the clustering trace on. In every view the
builder read an insertion delay at both copies, built a separate macro tree
and delayed the register tree. For the full tile:

```
[DEBUG CTS-clustering] sink u_right/clk has insDelay 27.005121527777778 at [(123.102, 22.253)]
[DEBUG CTS-clustering] sink u_left/clk has insDelay 27.005121527777778 at [(40.364, 22.253)]
[INFO CTS-0033] Balancing latency for clock clk
[INFO CTS-0036]  inserted 5 delay buffers
   0.00  195.14 internal clock latency
```

| view | insDelay | delay buffers | port arrivals, ps | register arrival, ps |
|---|---|---|---|---|
| tile-full | 27.01 | 5 | 219, 220 | 351 |
| coder-full | 19.85 | 4 | 133, 150 | 275 |
| dmux-full | 29.09 | 6 | 175, 192 | 361 |
| tile-reduced | 19.65 | 4 | 136, 153 | 275 |
| coder-reduced | 18.36 | 3 | 123, 132 | 243 |
| dmux-reduced | 26.55 | 5 | 164, 177 | 326 |

The builder balances to the mean of the rise and fall maximum arcs (the
partition's latest sink) but lands short of it. For the full tile the ports
plus that mean (204 ps) come to about 423 ps, while the top's registers sit at
351 ps. With the arcs removed (`tests/cases/views/lib_no_tree_path.lib`) the
same probe reads no insertion delay and the test fails as intended.

## Hold and setup through the views

The first chip's refined run `trunk6-r1` was timed flat and through the views
on the same routed database with `make -C flow/crosscheck ARR=first
RUN=trunk6-r1 boundary` (commit 9b9655a), once with the views of commit
c3c317d (`VIEWS_DIR` at those views, `BOUNDARY_OUT=.../boundary-before`) and
once with the views of commit 68366f3. The report gives the worst slack over
the paths through the partitions' data pins. Before the fix, a partition's
outputs read 13.5 to 15.8 ps better for hold through the views than flat, and
its inputs up to 56 ps better for setup.

### Cause

Paths timed arc by arc, flat and through the views, showed three faults, all
in what `write_timing_model` writes.

* It writes one clock-to-output arc per output, from the latest path. Hold
  launched from a partition took the latest register and the slowest path to
  the port. At FF the dmux's `m_valid` arc read 184.31 ps (derated) where flat
  timing had 168.6 ps from the port to the output buffer. Alone, the block's
  earliest and latest arrival at `m_valid` are 181.5 and 192.9 ps at 1.44 fF.
* It ignores `set_timing_derate`. A model written with derates of 0.5 and 1.5
  came out byte for byte equal to one without. The top derates delay arcs but
  not check arcs, so the setup and hold arcs carried no derate at all on the
  clock and data paths inside. With the block's 5% they rise by about 10 ps at
  FF (dmux `m_ready` hold 48.18 to 58.34 ps). The relative derate that
  `model.tcl` applied to the memories never reached the view either.
* Its check arcs are scalar, with an ideal step on the data pin and the clock
  at the model slew. The reset inputs, driven by one synchronizer across the
  chip, arrive with slow slews at SS, and setup from `core_sync[1]` to
  `u_tile1/rst_n` read 101.63 ps through the view against 45.48 ps flat.

The 30 ps between flat hold and the views' in runs/crosscheck-first.md do not
come from the partitions. On `trunk3` the worst flat hold (func SS, -31.72 ps)
is from the chip input `pix_valid[1]` to a top register. Its input delay counts
from the register nearest the mean clock arrival, and flat timing takes that
mean over the partitions' registers as well (582.16 ps against 611.88 ps
through the views). On `trunk6-r1` the same holds for `stat_valid` at FF
(321.73 against 342.09 ps), which gives the flat -27.26 ps.

### Fix

`model.tcl` (commit 0b26dc7) still writes the model, now only for its
clock-tree-path arcs and as the list of arcs, and replaces the rest with
tables that it measures itself:

* a latest and an earliest `rising_edge` arc on every output, over clock slew
  (5 to 320 ps) and the model's loads, without the design's derate, the
  earliest marked with `sdf_cond : "early"` so that OpenSTA keeps both;
* setup and hold arcs over data slew and clock slew, with the block's full
  derate, each the slack of an input launched at the clock edge against an
  offset that the model's own arcs fix to within 0.5 ps.

`check.tcl` requires one earliest arc beside every latest one and nowhere
above it, and `tests/views/arcs.tcl` shows the timer taking the earliest arc
for hold and the latest for setup (15.09 ps apart, 0.09 ps with the latest arc
alone). The model session took 15 s for the full dmux at FF.

### Flat against the views

Worst slack in ps over the paths through the partitions' data pins, func mode
(`build/crosscheck/first/trunk6-r1/boundary.txt` and `boundary-before.txt`):

| corner | pins | check | flat | views before | views after |
|---|---|---|---|---|---|
| SS | outputs | hold | 8.51 | 24.27 | 12.45 |
| SS | inputs | hold | 96.94 | 103.85 | 95.37 |
| SS | outputs | setup | 98.45 | 109.12 | 105.45 |
| SS | inputs | setup | -8.50 | 19.38 | -4.63 |
| FF | outputs | hold | -14.52 | -1.02 | -12.29 |
| FF | inputs | hold | 47.75 | 51.01 | 46.42 |
| FF | outputs | setup | 429.09 | 425.57 | 427.94 |
| FF | inputs | setup | 329.35 | 348.12 | 331.76 |

Half mode gives the same figures for outputs and the same differences for
inputs, apart from the coders' inputs (below). The
largest difference of one partition fell from +18.58 to +4.59 ps for hold
through outputs (dmux, SS) and from +56.15 to +4.79 ps for setup through
inputs. Hold through inputs is now 0.7 to 1.6 ps pessimistic.

`make -C flow/trunk measure-trunk ARR=first RUN=trunk6-r1` with the new views
and a bundle whose `latency.json` holds the new tables gives hold WNS of
12.5 ps at SS and -12.3 ps at FF in func (15.1 and -5.6 ps with the old views),
with TNS at FF of -679.2 ps against -37.8 ps. Skew and port arrivals are
unchanged, since the tables are equal at every slew they had before.

### What is still left out

* Hold through outputs stays 3.9 ps (SS) and 2.2 ps (FF) optimistic. A
  partition's clock arrives 2.6 to 4.6 ps earlier flat than its table gives at
  the same port slew (the `part` column of the cross-check), because the view
  lumps the port's capacitance at the pin.
* Setup through a heavily loaded output is up to 7.0 ps optimistic at SS
  (dmux `s_ready[1]`, 16.8 fF and 136 ps at the port), where the view's table
  stands for the output buffer and the wire inside.
* In half mode, hold from a `clk` register into a coder input (`clk_half`
  inside) is paired through the view with the `clk_half` edge 750 ps before
  the launch, flat with the launch edge itself: `u_stage_in.m_data[8]` into
  `u_coder1/s_data[8]` reads 867.18 ps through the view and 118.10 ps flat at
  SS, before the fix as after. In func the same path reads 133.92 and 134.85
  ps. The cause was not found.

### Latency tables

The tables now run over 5, 10, 20, 30, 40, 60, 80, 120, 160, 240 and 320 ps,
the cell library's smallest point to its maximum transition, and are equal to
the old ones at the old points. From 160 to 320 ps the slow late mean grows by
11.5 ps for the tiles and coders and by 23.2 to 23.3 ps for the dmux. `check.tcl` requires 5 and 320 ps.
The engine and `calamansi::measure` read the wider tables and still stop on a
slew outside them (engine test `wide_latency_table_reaches_the_liberty_limit`,
`tests/tcl` cases `interpolate_wide` and `interpolate_outside`). The engine
caps every net's slew at the lowest of the Liberty limit, the SDC and the top
of the latency tables, so its cap rises from 160 to 320 ps less margin. On
the first chip's bundle with the new tables, the engine built 7 stages instead
of 8, with a trunk of 192.8 fF instead of 206.1 fF at SS (engine of commit
c3c317d, `calamansi-cts build`, 13 s each).

### Runs

`tests/views/run.sh` at commit 68366f3 passed 33 of 33 in 2 min 49 s, on all
six partitions. `tests/tcl/run.sh` passed 22 of 22, and the engine's unit
tests passed. Signoff read the new views in the cross-check's timing run
(`make -C flow/crosscheck ARR=first RUN=trunk6-r1 signoff`, 52 s) and gave the
measurement's slack (func hold 12.454 ps at SS and -12.285 ps at FF). It ended
SIGNOFF FAIL on the same six check groups as with the old views, as that
partial configuration does. The chip's placement, baseline and trunk were not
rerun with the new views, and neither was the reduced chip's end-to-end test.

## Not run

The fast views were not placed at the probe top. No view has yet been read at
the real top, so the abstracts' pins inside the M4 and M5 obstructions have
not been routed to.
