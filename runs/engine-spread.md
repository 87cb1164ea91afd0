# Spare levels spread along long nets

`trunk14` missed the skew in half mode because the dmux came 19.3 ps late of
the model. Its path from the root ran through two buffers stacked on nets of
0.8 and 1.2 um and then one BUFx8 driving a 338 um net to the level-2
buffers of the dmux and two tiles, which reached its far end at 176.7 ps of
slew against the model's 130.9 ps. The build joins the items of a level
within one stage reach (271 um at SS) and widens the reach by 1.5 when no
pair joins. Here the dmux and the tiles were joined at the wider reach at
level 3, and the branch then needed three more levels to meet the
clock-logic legs at level 6, so two of them were stacked in place.

The build now spends such levels as repeaters. While the items of a level
can still be joined within the levels left below the top, they join only
within half a reach, and an item left unjoined takes its next buffer a
third of the way towards its nearest neighbour (specification, Spare
levels). The change is in `Grower::grow` of engine/src/build.rs.

## Engine model, first chip's bundle

Both builds ran on the bundle of the release checkout of c4aaf36 (the
placement that `base9`, `rerun9` and `trunk14` share).

| figure | engine of c4aaf36 (`trunk14`) | spare levels (`trunk15`) |
|---|---|---|
| longest trunk net | 337.8 um, `ctr_net_3328` from a BUFx8 | 252.4 um, a register tree's top net; 164.7 um on the dmux's path |
| dmux path nets from root | 125.4, 1.2, 0.8, 337.8, 0.3, 32.5 um | 124.2, 1.2, 152.2, 6.8, 89.4, 53.0 um |
| common targets SS / FF | 552.5 / 306.0 ps | 512.3 / 286.4 ps |
| trunk capacitance at SS | 234.5 fF | 239.1 fF |
| register mean at func SS | 564.1 ps | 528.7 ps |
| build checks | all met | all met |

## Routed first chip

`make -C flow/trunk trunk ARR=first RUN=trunk15 CORES=4` at commit 600a6a6,
judged by `tests/e2e/compare.py` against `rerun9` (byte-identical to
`base9` in the earlier release run; its measurement here reads the same
346.9 fF of trunk capacitance and the same skew as `base9`'s record):

| bar | `trunk15` | `trunk14` | stock `rerun9` |
|---|---|---|---|
| skew func SS / FF (ps) | 5.6 / 5.1 | 20.9 / 15.2 | 113.8 / 63.7 |
| skew half SS / FF (ps) | 6.7 / 13.7 | 26.0 / 23.3 | 525.9 / 291.2 |
| stages func and half | 6 and 6 | 6 and 6 | 3 to 8, 3 to 16 |
| setup WNS func SS (ps) | +3.6 | +4.7 | +7.3 |
| hold WNS func SS / FF (ps) | +9.8 / +7.8 | +26.3 / +2.6 | +7.5 / +8.2 |
| setup WNS half SS (ps) | +3.0 | +4.7 | -337.9 |
| hold WNS half SS / FF (ps) | +9.8 / +7.8 | +26.3 / +2.6 | -21.9 / -41.2 |
| router DRC violations | 3 | 3 | 3 |
| trunk capacitance at SS (fF) | 249.3, 28.1% less | 245.7, 29.2% less | 346.9 |
| bars met | 27 of 29 | 25 of 29 | |

    skew half fast        met     13.7 ps (bound 22.5, stock 291.2)
    hold_wns func fast    MISSED  7.8 ps (stock 8.2, noise 0.0)
    setup_wns func slow   MISSED  3.6 ps (stock 7.3, noise 0.0)
    trunk capacitance     met     249.3 fF vs stock 346.9 fF, 28.1% less
    bars: 27 passed, 2 failed

The measured skew is inside 0.9 B, so no refinement round is due. Every port
came 7.1 to 19.1 ps late of the model, with a spread of 7.6 ps at func SS,
4.5 at func FF, 4.8 at half SS and 6.3 at half FF (`flow/trunk/port_errors.py`),
against 17 to 25 ps of spread before the calibration and a budget of 7.9 ps.

The two misses are small and sit in the top's own register paths. The
registers measured a mean of 551.4 ps at func SS against the ports' 524.4 ps
(model 528.7 against 512.3 ps), so a register stands about 27 ps after the
partitions it talks to. Setup at func SS is positive with both trees and
3.7 ps short of the stock tree's figure, and hold at FF 0.4 ps short.

## Reduced chip, engine model only

On the reduced chip's bundle (from a clean-clone rehearsal at c4aaf36) the
engine of c4aaf36 failed two of its own checks (`u_div/CLK` at 86.0 ps
against the 39.0 ps share, and the register window at func FF, -11.7 to
+39.1 ps). With spare levels every check is met, the modelled trunk
capacitance falls from 278.0 to 187.5 fF and the common targets from 543.0
and 314.9 ps to 468.0 and 256.3 ps.

Its trunk was then taken through the shared flow on that placement
(`make -C flow/trunk trunk ARR=reduced RUN=trunk CORES=3` at 600a6a6, with
the rehearsal's reduced partitions and views). No stock run of that
placement finished, so the bars were not compared; the trunk's own figures:

| figure | trunk, spare levels | refinement round of the CI rehearsal at 92a262d (older engine) |
|---|---|---|
| skew func SS / FF (ps) | 13.7 / 7.7 | up to 17.3 |
| skew half SS / FF (ps) | 16.0 / 11.0 | |
| stages | 6 in every mode | 7 |
| trunk capacitance at SS (fF) | 189.1 | 297.5 (stock tree 268.3) |
| setup WNS / hold WNS func SS (ps) | +15.5 / +19.1 | |
| hold WNS func FF (ps) | +4.7 | +1.6 (stock +7.3) |
| router DRC violations | 0 | |
| nets outside their guides (`check-trunk`) | 18 | 28 |

The guide check still fails, as listed in the known issues.

## Not run

The refinement round, the cross-check against flat timing and signoff were
not run on `trunk15`. The second chip was not built with it.
