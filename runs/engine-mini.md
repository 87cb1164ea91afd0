# Engine on the mini top, end to end

The chain is `tests/engine_e2e/run.sh`: the mini top of `tests/cases/mini` is
placed and exported, `calamansi-cts build` runs on the bundle, and the result
is applied, routed with `calamansi::route_with_guides`, checked against its
guides, extracted and measured by `calamansi::measure`, as the Tcl tests do.
The engine's late-view port arrivals in `report.json` are then compared with
`measure.json` per port, mode and corner. No repair step runs between apply
and route. The partition latencies are the made-up tables of the mini top.

    tests/engine_e2e/run.sh        # work folder build/engine-e2e/mini

The whole chain took 2 min 23 s on two cores at 87ffb01, the engine's own
compile included.

## First build

`calamansi-cts build --bundle build/tcl/mini/bundle` stopped with
`change list line 4: cell ctr_leaf_9 at 100710 33750 is not on free row
sites`. The placer's `cut_rows` leaves several rows at one y (`ROW_351_1`
from x 2160 with 108 sites, `ROW_351_2` from x 20412), and the site look-up
took the first row at the cell's y without checking its x, so a legal cell
landed past the end of the wrong row. The change-list check was fixed in
commit 1ab4bf2 and the engine's own site check and orientation look-up in
79a42c7.

The build then ran but missed by far: 199 ps of engine skew at SS, because
the clock mux drove its whole subtree (230 um of wire and six buffers, 630
ps of slew on `clk_mux`). Since 79a42c7 a clock-logic cell drives one
buffer beside it and the levels below it follow the reach, and the build met
at 7.9 ps.

## Causes found on the routed top

| cause | seen as | fix (commit) |
|---|---|---|
| leaf nets and the divider's own nets had no guides | `merge_guides: trunk net ctr_leafnet_8 has no guides` | leaves routed and guided, kept nets left out of the tree's edges (138d23b) |
| padding hairpins with legs one gcell (0.57 um) apart | `ctr_net_74` modelled 121.8 um, routed 50.1 um, outside its guides | legs at least 3 um apart, corners only where a via stack is open (138d23b, 947d37c) |
| edges of one net crossing each other | `ctr_net_49` modelled 273.6 um, routed 181.1 um | each net routed again as one Steiner tree (947d37c) |
| a pin's guide stack at the gcell of the pin before a resize | `DRT-0218 Guide is not connected to design` | stacks at both the routed end and the pin (947d37c) |
| rc.json capacitance from samples between two neighbours | wire 0.25 fF/um modelled, 0.067 to 0.079 fF/um extracted on every trunk net | export calibrated on lone wires (c8af953, Tcl package) |

The last cause was outside the engine. The same routed trunk was rebuilt
with rc.json's capacitance set to 0.070 fF/um (all else equal, work folder
`build/engine-algo/rcexp`), which brought the error to a common offset of
20 to 23 ps and every scenario inside B.

## Figures

Per-port error is measured minus modelled late arrival, latency included.
Skew is the measured global skew, the larger of the two views.

| run | rc.json C | largest error SS / FF | skew func SS / FF | skew half SS / FF | engine build |
|---|---|---|---|---|---|
| 947d37c | spacing samples, 0.25 fF/um | -128.4 / -57.6 ps | 14.3 / 5.9 ps | 44.6 / 20.3 ps | met |
| 947d37c, rcexp | 0.070 fF/um | 22.8 / 12.2 ps | 16.0 / 11.6 ps | 12.4 / 6.0 ps | met |
| 87ffb01 | lone samples (c8af953) | 8.2 / 6.6 ps | 19.9 / 39.5 ps | 28.5 / 18.2 ps | missed, 34.2 ps |
| 93f6410 | lone samples (c8af953) | 9.9 / 5.0 ps | 1.7 / 9.2 ps | 17.4 / 6.4 ps | met, 8.5 ps |

B is 22.5 ps. With the lone-wire calibration the model error is 0.1 to
0.44 B per arrival. The build of 87ffb01 missed its own 9 ps target and kept
an attempt with 34 ps of engine skew, which the measurement followed. Commit
93f6410 keeps the attempt with the smallest worst spread. Its build met at
8.5 ps in 1.4 s, and every scenario measured inside B. The engine has no
correction round in this chain, so the 9.9 ps error in half/slow is left
for `refine`. In that run the guide check failed on `ctr_net_76`, a 301 um
net with padding, which left its guides at 15 sample points on M5 (first at
47868 89580) and routed 4.3% short.

## Open

* The padding rounds do not converge evenly: on one bundle the attempts
  end between 8 and 40 ps of worst spread, so the engine meets its target by
  the choice among attempts rather than by construction.
* `check_guides` holds every net to 10% of its length. Nets of a few gcells
  (leaf nets of 0.3 um, stacked stage buffers) cannot meet that, so the test
  judges the guide table with a floor of one gcell per edge. Most runs still
  have one net leaving its guides, either on M3 next to a pin or, as
  `ctr_net_76` above, along a long padded edge, whose cause is not yet known.
* Register branches take no extra stages yet, so registers arrive 190 to
  360 ps before the common target (reduced chip, 87ffb01).
* The reduced chip (`build/chip/reduced/bundle`, exported before c8af953)
  took 1322 s in the engine at 947d37c and 357 s at 87ffb01, exit 1 both
  times. The kept attempt of 87ffb01 had nets over 600 ps of slew; the best
  attempt reached 20.9 ps. `make -C flow/trunk trunk ARR=reduced` was not
  run.
