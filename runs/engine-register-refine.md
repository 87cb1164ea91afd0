# Register refinement on trunk15's stored arrivals

Run `trunk15` of the first chip was measured again with the measurement that
writes every register's arrival (`register_arrivals`), on its routed database
and SPEF and with one timer session at a time. Its figures equal the stored
measurement's. The bundle was exported again from the run's repaired
database, as the flow's refine round does, and refine was run on it with the
build's tree file. Nothing was routed.

    TRUNK_SESSIONS=1 ... calamansi::measure (as flow/trunk/measure.tcl, output elsewhere)
    calamansi-cts refine --bundle trunk15-r1/bundle --tree trunk15/engine/tree.json \
        --measured measure.json --out refine --threads 8

The measured port skew (13.73 ps at half FF) is inside the stop, so no trunk
net changed and only the register trees were corrected. Refine took 5.7 s.

## Errors

The model's register mean at func SS, late view, is 528.8 ps against 551.5 ps
measured over the 1748 registers of the root's own tree. The errors are not
uniform. Figures below are against each scenario's mean, late view unless
named.

| registers | func SS model | func SS measured | func FF model | func FF measured | func FF early measured |
| --- | --- | --- | --- | --- | --- |
| `read_address[0..7]` | -15.8 to -15.3 | -21.9 to -21.2 | -0.1 to +0.5 | -1.8 to -1.0 | -1.2 to -0.6 |
| `log_entry[*]` (27) | -7.1 to +16.7 | -8.9 to +14.5 | -6.8 to +4.1 | -8.1 to +3.2 | -7.0 to +1.9 |
| `u_stats/clk` | -7.1 | -3.5 | +10.7 | +13.4 | +13.3 |
| every register | -16.0 to +17.9 | -21.9 to +19.4 | -10.7 to +18.5 | -15.1 to +25.0 | -12.8 to +21.8 |
| mean, ps | 528.8 | 551.5 | 268.1 | 284.8 | 249.9 |

At FF the window's late end (+25.0 ps) lies 2.5 ps over W. It is set by the
eleven registers below `ctr_leaf_2163` (`gen_coder[0].u_stage_in`,
`gen_chain[0].u_stage_end`), whose error is 24.8 ps against a mean error of
16.7 ps.

## Result

Refine resized one buffer, `ctr_leaf_712` from BUFx4 to BUFx8, and left the
window where it was measured (func SS -21.9 to +19.3 ps, func FF -15.1 to
+25.0 ps). The check `register window` fails at FF, so refine exits 1.
`read_address`, `log_entry` and `u_stats` keep their measured places to
0.1 ps.

No resize could do more:

* `ctr_leaf_2163` has no free site beside it for a larger master.
* The buffers above it (`ctr_buf_3508`, `ctr_buf_3544` and `ctr_buf_3561`,
  all BUFx4) move their registers by 20 to 40 ps for one size step.
  `ctr_buf_3508` also drives the leaf of `u_stats`, which the step took
  36 ps from the mean.
* The `read_address` branch is BUFx4 from its leaf to the register tree's
  top stage, so no resize makes it later.

Two rules of refine come from this run. Without a limit on the mean, refine
took `ctr_buf_3567`, the stage above the whole register tree, from BUFx16f
to BUFx8 among nine resizes, and moved the corrected mean 18.6 ps later at
func SS for 2.6 ps of window. Without the rule that keeps a register beyond W/2 where it was, it
took the leaf of `u_stats` from BUFx12f to BUFx8 for its neighbours and put
the memory 6.5 ps later at func FF, widening the `log_entry` to `u_stats`
hold path from 21.5 to 27.4 ps in clock terms.

## Open

The FF window needs a stage cut in or a moved leaf buffer, both of which
change routes and so lose the measured corrections below them. Refine does
neither. The corrected figures are the model's and were not routed or
signed off.
