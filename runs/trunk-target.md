# First chip: the trunk at its lowest common target

The first chip's trunk of run `trunk6-r1` met every bar but top-level timing
at SS, where its registers stood about 220 ps deeper than the stock tree's
(697 ps mean at SS against 473 ps) and some of them 33 ps before that mean.
Timed in the engine's model, `trunk6`'s own tree shows where its 652.9 ps
common target at SS came from: the smallest buffer sizes within the slew
limit (all trunk buffers at BUFx16f bring the latest port from 656.5 to
537.4 ps), eight stages where the modes need six (its floors reach
454.4 ps at SS, against 417.0 ps on the six-stage tree below), and padding
and detours (8.4 ps).
The upper layers would not help, because M6 and M7 load a driver more than
their lower resistance gains on these runs (678.9 ps with the M4 and M5
wire moved up). The derivation is in the specification, section "Common
target".

The engine now builds six stages, places the buffer that the root drives
by the latest ports, sizes up the buffers that hold the latest ports back,
and holds the top's registers within 22.5 ps of their mean (section
"Register window" of the specification). Both trees' register windows are
measured by the same code.

## Run `tgt1`

    make -C flow/trunk trunk ARR=first RUN=tgt1 CORES=4
    make -C flow/trunk check-trunk ARR=first RUN=tgt1
    python3 tests/e2e/compare.py build/chip/first/base6/measure/measure.json \
      build/chip/first/tgt1/measure/measure.json --noise-ps 0

The engine, flow and Tcl package were those of commit b9b22a4. The engine of
commit acca7a4 writes the same change list from the same bundle. The
baseline `base6` was measured again with the same measurement code, which
leaves every figure of its earlier measure.json as it was and adds the
register windows. Its unedited rerun `rerun6` equals it, so the noise is
0.0 ps.

The build took 54.6 s and met every check: 6 stages in both modes, 142
cells, 7.39 ps of spread at most, 215.9 fF of modelled trunk capacitance at
SS. Common targets and their floors:

| corner | `trunk6` target | `tgt1` target | lowest target (`tgt1`) | port that sets it |
|---|---|---|---|---|
| SS | 652.9 ps | 484.6 ps | 412.5 ps | `u_coder1`, divider leg in half |
| FF | 352.0 ps | 283.4 ps | 229.1 ps | `u_coder1`, divider leg in half |

Repair took 66 and 109 hold buffers in half and 30 and 41 in func (placement
estimate and global route), with setup at the estimate -26.3 and -51.5 ps
(`trunk6`: 89 and 7 in half, -33.2 and -55.2 ps). Detailed routing took
13 min on 4 threads and left 3 violations.

    scenario      skew   late  early  mixed  stages  trunk viol  setup wns/tns      hold wns/tns
    func/slow     24.5   20.7   24.5   95.5  6                0     -1.9      -1.9     23.4       0.0
    func/fast     20.4   20.1   20.4   62.0  6                0    168.6       0.0      0.0       0.0
    half/slow     12.4   10.8   12.4   83.4  6                0     -0.7      -0.7     23.4       0.0
    half/fast     19.4   17.5   19.4   61.1  6                0    169.1       0.0      0.0       0.0

    capacitance at slow   nets  wire fF   pin fF  total fF
    trunk                       37     132.8     99.1     232.0
    leaf                       132     529.2    893.1    1422.3

Against `base6`, 26 of 29 bars are met. Func setup at SS is -1.9 / -1.9 ps
against the stock tree's +0.3 / 0.0 ps (`trunk6-r1`: -37.7 / -478.8 ps),
and hold is met everywhere and better than the stock tree's (func SS +23.4
against +15.4 ps, FF 0.0 against -30.5 ps). The misses are that setup
figure and func skew at SS, 24.5 ps in the early view against the bound of
22.5 ps, with the model's error spread at 20.8 ps there. Trunk capacitance
is 29.1% below the stock tree's (232.0 against 327.4 fF).

The ports and registers stand far closer to the stock tree's:

| func SS, late view | `base6` | `trunk6` | `tgt1` |
|---|---|---|---|
| latest port arrival | 521.3 ps | 686.9 ps | 549.7 ps |
| mean port arrival | 441.1 ps | 682.1 ps | 541.0 ps |
| registers, earliest | 430.1 ps | 664.4 ps | 526.8 ps |
| registers, mean | 473.1 ps | 697.4 ps | 549.7 ps |
| registers, latest | 562.8 ps | 718.6 ps | 564.7 ps |

The registers stand within 22.9 ps before and 15.0 ps after their mean at
SS. At FF they reach 33.0 ps before and 28.7 ps after it, 3.0 ps beyond
signoff's 30 ps on the early side, where the engine had 17.6 and 20.2 ps.
The measured ports stand 59.2 ps (SS) and 27.3 ps (FF) after the engine's
arrivals on average in func (`flow/trunk/port_errors.py`), against 29.8 and
15.0 ps on `trunk6`, and the coders 18 ps later in half than in func at SS.

The guide check fails as on the earlier runs: 19 nets leave their guides at
1 to 17 sample points (15 on M3, 3 on M4, 1 on M6), and two port nets route
shorter than the engine's length: `ctr_net_3315` by 10.0% and `ctr_net_3317`,
whose padding hairpin the router cut, by 17.0%. Both held nets are held.

## Refinement round on `tgt1`

    make -C flow/trunk refine ARR=first RUN=tgt1 ROUND=1 CORES=4

Refine took 3.3 s, held the targets at the measured common arrival (539.4 ps
at SS, +54.8 ps from the model's, and 311.0 ps at FF, +27.6 ps) and changed
5 cells and 9 nets. It exited 1: its own model leaves the coders 18 ps later
in half than in func at SS (17.76 ps of half skew, 18.48 ps over both
modes), and its resizes put registers 25.5 ps after their mean in half at
SS, so both the engine skew and the register window checks failed. Repair
took 14 and 87 hold buffers in half and 20 in func, and detailed routing
left 3 violations. Run `tgt1-r1`:

    scenario      skew   late  early  mixed  stages  trunk viol  setup wns/tns      hold wns/tns
    func/slow      9.4    6.6    9.4   82.5  6                0    -20.4    -145.4     23.5       0.0
    func/fast      5.9    3.7    5.9   47.8  6                0    169.7       0.0      1.7       0.0
    half/slow     21.2   21.2    8.5   92.2  6                0    -20.4    -145.4     23.5       0.0
    half/fast      4.5    1.1    4.5   46.3  6                0    169.6       0.0      1.7       0.0

    capacitance at slow   nets  wire fF   pin fF  total fF
    trunk                       37     157.3    102.6     260.0
    leaf                       132     526.4    893.1    1419.5

Against `base6`, 27 of 29 bars are met: skew inside the bound everywhere
(21.2 ps in half at SS, above 0.90 B, so a second round would be due),
hold met and better than the stock tree's at both corners, trunk
capacitance 20.6% below the stock tree's. The misses are func setup at SS,
-20.4 / -145.4 ps. Refine's model against this measurement has an error
spread of 1.0 to 4.0 ps and a mean error of +0.5 to +0.8 ps. The registers
stand 23.3 ps before and 22.3 ps after their mean at SS and 28.4 and
29.0 ps at FF, inside signoff's 30 ps.

## Why func setup at SS is still short

All 11 failing endpoints of `tgt1-r1` are `log_entry` registers fed from
`out_ready`, the same class as before. On `out_ready` to `log_entry[22]`
the input's reference is the mean register arrival in the late view
(548.2 ps), the capture clock arrives at 486.8 ps in the early view, and the
data path carries a 74.2 ps hold buffer; in `tgt1` the same path kept a
55.7 ps hold buffer and missed by 1.9 ps. The split between the views is
now about 51 ps against about 70 ps on `trunk6`, because the registers'
mean at SS is 548 ps against 697 ps, and the window keeps every register
within 23 ps of that mean. The measured mean still stands 64 ps after the
engine's (485.2 ps), most of it the model's error common to the whole tree
(+59.2 ps on the ports), and 75 ps after the stock tree's. A lower target
needs the top net's load off the divider leg (the built target stands 72 ps
above the floor at SS); registers clocked ahead of the target were not
tried.

## Runs against the stock tree

| run | skew func SS/FF, half SS/FF (ps) | setup func SS (ps) | hold func SS / FF (ps) | trunk C (fF) | register mean func SS (ps) | bars |
|---|---|---|---|---|---|---|
| `trunk6` | 16.4/11.6/27.6/12.5 | -32.1 / -818.9 | +16.4 / -4.3 | 216.0 | 697.4 | 26 of 29 |
| `trunk6-r1` | 12.6/7.5/16.3/8.4 | -37.7 / -478.8 | +15.1 / -5.6 | 220.8 | 697.1 | 26 of 29 |
| `tgt1` | 24.5/20.4/12.4/19.4 | -1.9 / -1.9 | +23.4 / 0.0 | 232.0 | 549.7 | 26 of 29 |
| `tgt1-r1` | 9.4/5.9/21.2/4.5 | -20.4 / -145.4 | +23.5 / +1.7 | 260.0 | 548.2 | 27 of 29 |
| `base6` (stock) | 113.9/67.9/510.6/281.8 | +0.3 / 0.0 | +15.4 / -30.5 | 327.4 | 473.1 | |

The register means of `trunk6` and `trunk6-r1` come from measuring their
stored databases again with the current measurement.

The guide check of the round (`make -C flow/trunk check-refine ARR=first
RUN=tgt1 ROUND=1`) fails as the build's does: 17 nets leave their guides
(13 on M3, 2 on M4, 2 on M6), `ctr_net_3317` routes 17.0% short, and both
held nets are held.

Not run: signoff, the flat-timing cross-check and a rerun of either trunk
run.

## Register window and the divider's clock slew on the new placement

With the partition views rebuilt and the delay-model fixes in, the build of
commit c85622d failed its register window on the first chip's bundle:

    FAIL register window  func/slow/late -50.4 to +25.6 ps around the mean, ...
    registers func/slow: 1750 pins from 482.9 to 558.9 ps, mean 533.3 ps

The early registers were two groups under one BUFx4 of the register tree:
a leaf of 22 registers (BUFx12f, sized for the typical slew) and a leaf of
3. The register trees' own merges had planned 181 um of padding above the
larger one. That padding is drawn with the trunk's, and its edge of 3 um
has no room for a hairpin, so it was dropped after the registers had been
balanced on it, and the 22 registers arrived about 45 ps earlier than
balanced. The extra stage that the balancing may add went above the top of
the whole register tree, which delays every register alike. Its search
followed only the few registers at each end of the window, so two branches
level at one end stalled it.

The build now draws or drops the register trees' padding right after the
join, cuts a buffer in above whichever buffer over the early registers
narrows the window most (up to 16), counts every register outside the
window in its objective, and prefers the settled variant that keeps the
window. A register clock pin on a trunk net, the divider's, is held to
0.65 of the 60 ps limit at typical in the model. On `trunk6-r1` that pin
read 86.1 ps at signoff, and the engine's stage model gives 58.7 ps on its
own wire and 86.5 ps on the run's `slow.spef` (19.2 fF of wire against
14.4 fF estimated).

    calamansi-cts build --bundle build/chip/first/bundle --out DIR

| bundle, engine | register window SS late (ps) | FF late (ps) | targets SS / FF (ps) | trunk C SS (fF) | u_div/CLK at TT (ps) | build |
|---|---|---|---|---|---|---|
| new placement, c85622d | -50.4 / +25.6 | -33.5 / +14.0 | 588.5 / 331.6 | 212.8 | 42.0 (BUFx8), unchecked | fails, 45 s |
| new placement, this change | -16.6 / +16.3 | -15.0 / +10.9 | 559.9 / 316.6 | 223.9 | 34.9 (BUFx12f) | meets, 81 s |
| old placement, c85622d | -15.3 / +29.9 (half) | -16.4 / +18.4 | 539.0 / 302.8 | 208.1 | 37.5 (BUFx8), unchecked | fails, 42 s |
| old placement, this change | -11.5 / +17.3 | -16.0 / +18.9 | 532.4 / 306.7 | 210.6 | 38.3 (BUFx16f) | meets, 66 s |

Every other check of both builds passes, with the engine skew at most
7.28 ps (new placement) and 7.30 ps (old). The registers' mean stands
60.3 ps before the common target at SS on the new placement (499.6 against
559.9 ps), which the window does not bound. The build time doubled on the
new placement because every register outside the window is now tried.
The slews in the table are the engine's model at TT on each build's own
tree. `calamansi-cts refine` keeps the window because it never changes a net that
times registers, and its report carries the same check.

Not run: routing, measurement, signoff and refinement of these trees. A
routed run of the new tree (`rw1`) stopped on a termination signal from
outside the flow during the hold repair, before routing.

## Why the reduced chip's trunk grew

The clean-clone rehearsal at 92a262d measured 297.5 fF of trunk capacitance
at SS on the reduced chip against the stock tree's 268.3 fF. The engine's
own figure on that bundle is 278.2 fF (wire 189.6 fF). Each engine below
was built at its commit and run on the rehearsal's reduced bundle with
`calamansi-cts build --bundle BUNDLE --out DIR`. The trunk length sums the
drawn wire of every net whose fanout holds a partition port or a
clock-logic input, from each run's `tree.json`.

| engine | stages | targets SS / FF (ps) | trunk C SS (fF) | trunk wire (fF) | trunk length (um) | failed checks |
|---|---|---|---|---|---|---|
| c3c317d | 7 | 509.9 / 284.3 | 191.5 | 116.0 | 1233 | none |
| 1dd7db7, delay-model fixes | 7 | 583.8 / 313.8 | 201.5 | 125.1 | 1330 | none |
| acca7a4, lowest target | 6 | 466.3 / 269.6 | 199.4 | 122.3 | 1298 | register window |
| 3cf39ef, both merged | 7 | 524.4 / 289.4 | 221.8 | 135.8 | 1445 | register window, guides |
| 91b87de, register balancing | 7 | 524.3 / 289.3 | 221.8 | 135.8 | 1445 | none |
| 875fd9e (same tree as main) | 7 | 534.4 / 304.7 | 278.2 | 189.6 | 2025 | divider slew, guides |

Two steps account for the growth. Merging the lowest target with the
delay-model fixes made the 6-stage attempts miss the window, so the tree
went back to 7 stages and about 22 fF heavier. The larger step, 56 fF, is
875fd9e, which holds the divider's clock pin to 0.65 of the typical slew
limit and keeps its driver from being sized down. On the reduced chip that
driver is the top buffer (`ctr_buf_2283`, whose net carries `u_div/CLK` and
both halves of the trunk). The hold sizes it from BUFx8 to BUFx12f before
the padding program runs. With the share put back at 0.9 but the size
still held, the tree is identical to main's, and with the share at 0.65
but the size free, it is identical to 91b87de's, so the held size alone
causes the growth. Moving the hold ahead of the target search changed
nothing. All the extra length is padding wire on nets whose size did not
change:

| net | drives | 91b87de (um) | main (um) |
|---|---|---|---|
| ctr_net_2227 | u_coder1/clk | 11.3 | 115.1 |
| ctr_net_2229 | u_coder0/clk | 10.1 | 119.6 |
| ctr_net_2243 | u_tile1/clk | 9.4 | 69.9 |
| ctr_net_2249 | tile3 branch, level 2 | 7.4 | 132.3 |
| ctr_net_2265 | tile branches, level 3 | 257.1 | 305.1 |
| ctr_net_2271 | level 4 | 261.4 | 320.6 |
| ctr_net_2236 | coder branches, level 3 | 81.1 | 105.1 |
| every other trunk net | | 807.0 | 856.9 |

The padding on the coder port nets raises their port slew from 17 to 55 ps
at SS. That puts 8 ps more on the coders' latency, and every other branch
is padded by about 10 ps to follow, so the common target rises by 10 ps
at SS and 15 ps at FF. A retime of the 91b87de tree with only the top
buffer changed to BUFx12f moves every port 17.5 to 18.9 ps earlier at SS,
so the size itself shifts the port spread by less than 1.5 ps. The wire
comes from the settle rounds, not from the size. With the size held, the
sizing round leaves a spread of 31 to 40 ps on the 7-stage attempt, and
the wire-only rounds that follow close it with about 580 um more padding.

The held size does not meet its own limit on this chip either.
`u_div/CLK` sits 13 um from the top buffer, but that buffer's net carries
196 um of wire to the two trunk halves, and its input slew comes from the
root net. The hold runs before the register tree joins the root net, and
`u_div/CLK` ends at 42.6 ps against 39.0 ps. Holding the slew again after
the padding is drawn takes the driver to BUFx16f, and the pin then reads
48.3 ps, more than at BUFx12f. So on the reduced chip,
sizing that driver cannot hold the pin at 0.65 of the limit. The guide
check's failure on `ctr_net_2451` has a different cause. That net belongs
to the register tree (a BUFx4 at level 5 with 146 um of wire and no port
below it). It already fails at 3cf39ef, before the slew hold existed, and
passes at 91b87de.

Every variant below was built on both bundles. The first chip's
build at main gives 223.9 fF with `u_div/CLK` at 34.9 ps.

| variant of main | reduced C SS (fF) | reduced u_div/CLK (ps) | first C SS (fF) | first u_div/CLK (ps) | other failed checks |
|---|---|---|---|---|---|
| main | 278.2 | 42.6 | 223.9 | 34.9 | reduced: guides |
| size free after the hold (as 91b87de) | 221.8 | 52.3 | 213.3 | 42.1 | none |
| hold after the sizing round, again after drawing | 230.3 | 50.6 | 231.3 | 37.1 | reduced: register window |
| hold only after drawing, size free before | 230.3 | 50.6 | 231.3 | 37.0 | reduced: register window |
| main, hold again after drawing | 234.1 | 48.3 | 223.9 | 34.9 | reduced: guides |
| main, hold timed with the leaf nets | 278.2 | 42.6 | 223.9 | 34.9 | reduced: guides |

None of these variants passes every check on both chips without making the
first chip heavier. The build now settles the trunk four ways, with and
without the top buffer moved and with and without the held sizes. A trunk
whose register pins keep their share wins, and otherwise the lower targets
win among trunks that meet the build, as before. On the first chip only
the held variants keep the divider's pin, so its build is unchanged. On the
reduced chip no variant keeps it, and the free variant wins on its lower
targets.

| bundle, engine | trunk C SS (fF) | wire (fF) | targets SS / FF (ps) | u_div/CLK (ps) | failed checks | run time |
|---|---|---|---|---|---|---|
| reduced, main | 278.2 | 189.6 | 534.4 / 304.7 | 42.6 (BUFx12f) | divider slew, guides | 167 s |
| reduced, this change | 221.8 | 135.8 | 524.3 / 289.3 | 52.3 (BUFx8) | divider slew | 159 s |
| first, main | 223.9 | 138.5 | 559.9 / 316.6 | 34.9 (BUFx12f) | none | 76 s |
| first, this change | 223.9 | 138.5 | 559.9 / 316.6 | 34.9 (BUFx12f) | none | 86 s |

On the reduced chip the engine's trunk is now 17.3% below the stock tree's
268.3 fF as measured in the rehearsal. The rehearsal's measured trunk stood
7% above the engine's own figure (297.5 against 278.2 fF), so the measured
margin may fall short of 15%. The divider's pin still fails its share
there (52.3 ps against 39.0 ps, inside the 60 ps limit). It needs a shorter
net or a driver of its own rather than a larger top buffer, and that
topology change has not been built.

Not run: routing and measurement of any of these trees, and the typical
slew of `u_div/CLK` against the top buffer's size on one fixed tree. The
run times were taken with other builds running beside them.

### The four-way settle on the routed reduced chip, withdrawn

The four-way settle was routed once on the reduced chip
(`tests/e2e/run.sh routed` in a clean clone at commit 7e58ee3, 15 cores). The
measured trunk came out heavier, not lighter: 314.2 fF at SS (wire 212.4 fF,
40 nets) against 297.5 fF with the engine before it and the stock tree's
268.3 fF, where the engine's own figure was 221.8 fF. Skew stayed inside the
bound (19.0 ps at most), but func hold at FF fell to -13.9 ps (TNS -585.2 ps)
and 21 of 29 bars were met, against 23 before. The engine's capacitance
figure on the reduced chip's padded nets misses the routed one by 40%, so the
change was taken out again; the engine is back at the first chip's `trunk8`.
