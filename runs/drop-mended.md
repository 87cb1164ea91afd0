# Netlist drop on the mended RTL: base2, rerun2, eco3, trunk2

`make full-drop` at fb844fd and later (its flow and RTL are those of the
landing commit) hardened the drop's partitions from the mended RTL, placed the
dropped chip from the first chip's frozen placement with their views, routed
its stock baseline and rerun, replayed the release `trunk19`
(runs/chip-first-mended.md) onto it, and ran `calamansi-cts eco` (`eco3`) and
a full build (`trunk2`) side by side. The session stopped before the whole
signoffs, the cross-checks and `trunk2`'s refinement round ended. The
starting databases are in `build/chip/drop/starting.md5` (first chip's
placement 0a2c6d58..., drop placement 3fb303bf..., replayed trunk
10f49813...).

The drop's partitions fail their own signoffs, coder-drop on setup (-35.3 ps
at SS) and dmux-drop on the 1% static drop share (1.58%), as
runs/chip-first-mended.md gives.

## Stock runs

`base2` and `rerun2` routed byte-identical (`6_final.odb` md5 566be3a1...),
so the rerun noise is 0.0 ps.

## eco3

Eco ran in 50.4 s on one thread. The drop's rise exceeded the reserve, so
the targets moved by +0.5 ps at FF and 0.0 ps at SS from the release's held
measured common arrival (294.2 / 518.0 ps), with the reserve of `u_dmux/clk`
and `u_coder1/clk` taken up. No unchanged trunk branch and no register
branch was touched. The moved port's stage `ctr_buf_3394` became
`ctr_buf_3675`. Change list md5 be616679....

`tests/e2e/compare.py` against `base2` with `rerun2`:

    skew func slow        met     7.4 ps (bound 22.5, stock 118.6)
    skew half fast        met     9.7 ps (bound 22.5, stock 300.1)
    hold_wns func fast    met     8.5 ps (stock -19.3, noise 0.0)
    setup_wns func slow   met     -34.1 ps (stock -52.5, noise 0.0)
    setup_wns half slow   met     -35.0 ps (stock -360.4, noise 0.0)
    drc                   met     3 (stock 3)
    trunk capacitance     met     248.3 fF vs stock 352.1 fF, 29.5% less
    bars: 29 passed, 0 failed

The skew stayed under 0.9 B, so no refinement round ran. Setup at SS is
negative on both databases; its paths were not read in this session.

Survival (`make -C flow/trunk survival ARR=drop RUN=eco3` with the release's
files): PASS. 1,905 nodes hold no changed sink below them, and none of them
changed. Eco changed 2 cells (`ctr_buf_3378`, `ctr_buf_3380`), added
`ctr_buf_3675`, removed `ctr_buf_3394` and changed 6 nets, all above a changed
port. The guide check found 11 nets off their guides.

## trunk2

The full build on the dropped chip ran in 53.3 s with common targets 530.9 /
295.8 ps and every build check met. Routed, it measured a skew of 29.9 ps at
func SS, over the bound of 22.5 ps (17.7 at func FF, 23.6 at half SS, 19.8 at
half FF). Its refinement round found the coders' ports outside the window at
half SS and was being routed when the session stopped, so `trunk2` has no
bars.
