# Partition views

Views are made with `make -C flow/views BLOCK=... VARIANT=...` and checked, with
the tree-builder probe, by `tests/views/run.sh BLOCK-VARIANT...`. Each layout is
named by the first 12 hex digits of the SHA-256 of its `6_final.odb`, as built
by `make -C flow BLOCK VARIANT=...`. Figures come from
`build/views/BLOCK-VARIANT/` (`latency.json`, the Liberty views, `logs/`) and
from `build/views/tests/probe-BLOCK-VARIANT/probe.log`.

## Latency tables

Late and early means in ps, each derated once, at port slews of 20 and 80 ps.

| view | layout | sinks (memories) | pin cap slow / fast, fF | slow late 20 / 80 | slow early 20 / 80 | fast late 20 / 80 | fast early 20 / 80 |
|---|---|---|---|---|---|---|---|
| dmux-reduced | first run, since rebuilt | 1093 (2) | 7.192 / 8.035 | 185.78 / 204.47 | 153.42 / 170.50 | 111.11 / 120.69 | 92.39 / 101.19 |
| tile-reduced | e12d69fd9180 | 629 (2) | 9.065 / 9.980 | 138.85 / 150.00 | 116.64 / 126.90 | 92.02 / 97.72 | 77.85 / 83.12 |
| coder-reduced | e829beeff858 | 561 (2) | 7.537 / 8.451 | 129.90 / 140.93 | 109.07 / 119.28 | 83.92 / 89.53 | 71.02 / 76.24 |
| tile-full | 1c326d6af643 | 1775 (2) | 9.785 / 10.699 | 186.67 / 197.06 | 158.29 / 167.94 | 124.43 / 129.66 | 105.77 / 110.67 |
| coder-full | 553f642f953c | 928 (2) | 8.334 / 9.248 | 139.80 / 150.60 | 116.82 / 126.83 | 90.52 / 96.00 | 76.29 / 81.40 |
| dmux-full | 08f55a022acc | 1637 (2) | 7.899 / 8.742 | 189.53 / 207.96 | 157.96 / 174.88 | 116.49 / 125.85 | 97.28 / 105.90 |
| dmux-reduced | 5752bc2509c6 | 1093 (2) | 6.772 / 7.615 | 182.63 / 201.43 | 150.80 / 167.98 | 108.47 / 118.14 | 90.32 / 99.20 |
| tile-reduced | b3a9026703b7 | 637 (2) | 9.491 / 10.405 | 138.04 / 149.09 | 116.13 / 126.31 | 91.37 / 97.01 | 77.41 / 82.63 |

The memories are the partitions' two fakeram macros, which the timer counts as
registers by their checks. The pin capacitance is the port net's wire and pin
capacitance from the SPEF.

From 20 to 80 ps of port slew the slow late mean grows by 10.4 to 18.7 ps and
the fast one by 5.2 to 9.6 ps. Against a bound of about 22.5 ps this confirms
that one latency figure per partition is not enough. The spread inside a block
(late max minus min at 20 ps, slow corner) is 12.2 ps for the reduced coder,
20.5 ps for the full coder, 26.9 ps for the reduced dmux, 28.4 ps for the
reduced tile, 35.1 ps for the full tile and 39.1 ps for the full dmux.

The views of dmux-reduced were made from the first routed run of `flow/dmux`
(commit 2eb268e), with the view scripts at commit 40cc659. That layout has
since been rebuilt by its flow and its hash was not kept. The others were made
by `tests/views/run.sh coder-reduced tile-full tile-reduced` at commit 9a9e866,
19 passed and 0 failed, and coder-full by `tests/views/run.sh coder-full` at
commit 1b40db3, 18 passed and 0 failed. dmux-full was made, and the coder views
checked again, by `tests/views/run.sh coder-reduced dmux-full coder-full` at
commit 936b1d3, 23 passed and 0 failed. The last two rows are the reduced dmux
and tile rebuilt by their flows (the tile with its line buffers derated by
10%), made by `tests/views/run.sh dmux-reduced tile-reduced` at commit
5143b09, 21 passed and 0 failed. Between the two reduced tile layouts the
means moved by less than 1 ps, and between the two reduced dmux layouts by
about 3 ps.

## Timing models

`write_timing_model` wrote the clock-tree-path arcs itself in every view, as
positive-unate scalars at the 40 ps model slew, so no generator was needed.
The view check found every maximum arc equal to the table's late max over 1.05
and every minimum arc equal to its early min over 0.95, within 0.5 ps plus 1%.

| view | slow min rise | slow max rise | fast min rise | fast max rise |
|---|---|---|---|---|
| dmux-reduced | 159.59 | 199.24 | 92.47 | 127.61 |
| tile-reduced | 114.24 | 148.18 | 70.34 | 101.17 |
| coder-reduced | 114.39 | 133.50 | 71.09 | 87.73 |
| tile-full | 157.30 | 197.64 | 101.72 | 136.11 |
| coder-full | 120.15 | 145.12 | 76.22 | 96.30 |
| dmux-full | 162.15 | 211.64 | 95.12 | 138.10 |
| dmux-reduced, 5752bc2509c6 | 156.13 | 193.55 | 88.92 | 121.82 |
| tile-reduced, b3a9026703b7 | 114.75 | 142.76 | 70.77 | 96.54 |

Each session log shows the SDC's `set_driving_cell` commands dropped before
the model was written (147 for dmux-reduced, 90 for tile-reduced, 17 for
coder-reduced, 114 for tile-full, 41 for coder-full, 147 for dmux-full). The
rebuilt reduced tile's model session also shows the line buffers' derate kept
relative to the design's, as 1.0476 late and 0.9474 early. `write_timing_model`
leaves the semicolon off the cell's `area` line, which OpenSTA reads without a
message.

## Two corners in one session

`tests/views/run.sh tile-reduced` at commit 437c31e also writes the reduced
tile's fast view in one session with both corners loaded
(`tests/views/two_corners.tcl`). Its clock-tree-path arcs came out right
(70.34 and 101.17 ps), but every clock-to-output arc kept the slow corner's
delay, and the corners check rejected it:

| arc, first table point | slow view | fast view, own session | fast view, both corners loaded |
|---|---|---|---|
| `m_valid` rising_edge | 262.96 | 157.87 | 263.00 |
| `s_ready` rising_edge | 245.14 | 145.90 | 248.42 |

A top timed with that view would see the tile's outputs about 105 ps late at
the fast corner, which hides hold misses. The same test on coder-full (commit
1b40db3) rejected its two-corner view as well, with `m_valid` at 238.59 ps
against 237.72 ps in the slow view.

The first form of the corners check only asked for each fast arc to be below
the slow one. In a run of `tests/views/run.sh coder-reduced dmux-full
coder-full` with the check of commit 437c31e, the two-corner view of
coder-reduced passed it,
because its output buffers were timed fast while the clock-to-output inside
was slow:

| `m_valid` rising_edge, first point | ps | fast / slow |
|---|---|---|
| slow view | 225.05 | |
| fast view, own session | 128.12 | 0.57 |
| fast view, both corners loaded | 223.26 | 0.99 |

The check now asks for every fast arc to be at most 0.9 times the slow one.
Over the views of the table above the largest ratio is 0.689 (tile-full) and
the smallest 0.526 (dmux-full), and the three two-corner views made so far
(tile-reduced, coder-reduced, coder-full) all fail it.

## Tree builder at a small top

The probe places two copies of a slow view and 16 registers, and runs the
stock `clock_tree_synthesis` with the clustering trace on. In every view the
builder read an insertion delay at both copies, built a separate macro tree
and delayed the register tree:

```
[DEBUG CTS-clustering] sink u_right/clk has insDelay 27.210853587962962 at [(124.169, 22.253)]
[DEBUG CTS-clustering] sink u_left/clk has insDelay 27.210853587962962 at [(40.613, 22.253)]
[INFO CTS-0033] Balancing latency for clock clk
[INFO CTS-0036]  inserted 5 delay buffers
   0.00  197.64 internal clock latency
```

| view | insDelay | delay buffers | port arrivals, ps | register arrival, ps |
|---|---|---|---|---|
| dmux-reduced | 27.24 | 5 | 165, 178 | 319 to 326 |
| tile-reduced | 20.35 | 4 | 135, 152 | 275 |
| coder-reduced | 18.36 | 3 | 123, 132 | 243 |
| tile-full | 27.21 | 5 | 209, 210 | 352 |
| coder-full | 19.85 | 4 | 133, 150 | 275 |
| dmux-full | 29.09 | 6 | 175, 192 | 361 |
| dmux-reduced, 5752bc2509c6 | 26.55 | 5 | 164, 177 | 326 |
| tile-reduced, b3a9026703b7 | 19.65 | 4 | 136, 153 | 275 |

The builder balances to the mean of the rise and fall maximum arcs (the largest
sink of the partition) but lands short of it: for tile-full, port arrival plus
that mean (206 ps) is about 415 ps, while the top's registers sit at 352 ps.
With the arcs removed (`tests/cases/views/lib_no_tree_path.lib`) the same probe
reads no insertion delay and the test fails as intended.

## Not run

The fast views were not placed at the probe top. No view has yet been read at
the real top, so the abstracts' pins inside the M4 and M5 obstructions have
not been routed to.
