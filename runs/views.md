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

## Not run

The fast views were not placed at the probe top. No view has yet been read at
the real top, so the abstracts' pins inside the M4 and M5 obstructions have
not been routed to.
