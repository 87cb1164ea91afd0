# Partition views

Views are made with `make -C flow/views BLOCK=... VARIANT=...` and checked with
`tests/views/run.sh BLOCK-VARIANT`. Figures are from `build/views/BLOCK-VARIANT/`
(`latency.json`, the Liberty views and `logs/`).

## dmux, reduced

Layout: the first routed run of `flow/dmux` (commit 2eb268e), since rebuilt by
its flow. View scripts at commit 40cc659.

| corner | view | mean at 20 ps | mean at 80 ps | min to max at 20 ps |
|---|---|---|---|---|
| slow | late | 185.78 | 204.47 | 175.20 to 202.09 |
| slow | early | 153.42 | 170.50 | 145.10 to 165.40 |
| fast | late | 111.11 | 120.69 | 99.90 to 130.03 |
| fast | early | 92.39 | 101.19 | 84.19 to 106.31 |

Latencies in ps, each derated once. The clock port reaches 1093 sinks, of which
2 are the frame-buffer memories. Its net presents 7.192 fF at the slow corner
and 8.035 fF at the fast one (wire and pins, from the SPEF). Going from 20 to
80 ps of port slew adds 18.7 ps to the slow late mean and 9.6 ps to the fast
one, so a single figure would hide most of a 22.5 ps bound.

`write_timing_model` wrote the clock-tree-path arcs itself, as scalars at the
40 ps model slew, and the view check found them equal to the table's late max
and early min with the derate divided out:

```
slow  min_clock_tree_path rise 159.59   max_clock_tree_path rise 199.24
fast  min_clock_tree_path rise  92.47   max_clock_tree_path rise 127.61
```

Each session log shows the 147 `set_driving_cell` commands of `6_final.sdc`
dropped before the model was written.

At the probe top (two copies of the slow view, 16 registers, stock
`clock_tree_synthesis`), the tree builder read the arcs as insertion delay and
built a separate macro tree, then delayed the register tree:

```
[DEBUG CTS-clustering] sink u_right/clk has insDelay 27.242453703703703 at [(88.080, 22.253)]
[DEBUG CTS-clustering] sink u_left/clk has insDelay 27.242453703703703 at [(32.258, 22.253)]
[INFO CTS-0033] Balancing latency for clock clk
[INFO CTS-0036]  inserted 5 delay buffers
   0.00  199.24 internal clock latency
```

The registers arrived at 319 to 326 ps and the partition ports at 165 and
178 ps. With the 206 ps mean of the maximum arcs that the builder balances to,
the partitions' latest sinks sit about 50 ps after the top's registers, so the
stock balancing of hard-partition latency is coarse. The same probe with the
arcs removed (`tests/cases/views/lib_no_tree_path.lib`) read no insertion
delay.

## tile, reduced

Layout: `flow/tile` at commit 26608ee, built by `make -C flow tile VARIANT=reduced`
(database hash e12d69fd9180). Views and checks from `tests/views/run.sh
tile-reduced` at commit 387b4a2, 13 passed, 0 failed.

| corner | view | mean at 20 ps | mean at 80 ps | min to max at 20 ps |
|---|---|---|---|---|
| slow | late | 138.85 | 150.00 | 122.59 to 151.00 |
| slow | early | 116.64 | 126.90 | 104.28 to 126.80 |
| fast | late | 92.02 | 97.72 | 75.33 to 103.88 |
| fast | early | 77.85 | 83.12 | 64.64 to 87.60 |

629 sinks, of which 2 are the line-buffer memories. The clock port presents
9.065 fF at the slow corner and 9.980 fF at the fast one. From 20 to 80 ps of
port slew the slow late mean grows by 11.2 ps and the fast one by 5.7 ps.
The spread inside the block (late max minus min at 20 ps) is 28.4 ps at the
slow corner and 28.6 ps at the fast one.

`write_timing_model` again wrote both arcs, matching the table:

```
slow  min_clock_tree_path rise 114.24   max_clock_tree_path rise 148.18
fast  min_clock_tree_path rise  70.34   max_clock_tree_path rise 101.17
```

The probe top read `insDelay 20.35` at both copies and inserted 4 delay
buffers on the register tree. The registers arrived at 275 ps, the ports at
135 and 152 ps, and the timer added the 148.18 ps arc as internal latency.

Not checked here: the fast view at the probe top, and the views of a layout
with the top-level straps (no top exists yet).
