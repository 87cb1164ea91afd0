# Engine accuracy before refinement

The first chip's run `trunk6` measured 27.6 ps of skew at half SS against a
bound of 22.5 ps, and the engine's port arrivals stood 17.3 to 24.5 ps apart
from the measured ones (error spread) with a mean of up to +33.2 ps
(runs/trunk-first.md). The budget for the spread is 2 x 0.175 B = 7.9 ps.
This record finds what moved the error by timing the stored, routed trees
again, and gives the error before and after each fix of the engine's model.
No first-chip tree was built or routed again. One reduced-chip trunk was
built, routed and measured with the fixed model (last section but one).

## What was run

Every figure below comes from the stored products of the runs `trunk6` and
`trunk3` (`build/chip/first/RUN/engine/tree.json`, `measure/measure.json`,
`slow.spef`, `fast.spef`, `6_final.odb`) and the first chip's placement
bundle (`build/chip/first/bundle`).

    cargo build --release --example retime --manifest-path engine/Cargo.toml
    retime build/chip/first/bundle build/chip/first/trunk6/engine/tree.json
    retime build/chip/first/bundle build/chip/first/trunk6/engine/tree.json build/chip/first/trunk6/slow.spef

`engine/examples/retime.rs` rebuilds the trunk from its tree file as refine
does and times it in every mode, corner and derate view, on the engine's own
wire or, given a SPEF of one corner, on the extracted parasitics of every
trunk net at that corner (coupling capacitance taken to ground, as the timer
does by default). The error of a port is the measured arrival in
`measure.json` less the modelled one, internal latency included.

For the stage-by-stage comparison, a scratch Tcl script (not committed) read
`6_final.odb` and the SPEF of one corner into OpenROAD with that corner's
Liberty only, the mode's SDC and the 5% derate, as `calamansi::measure` does,
and printed `arrival_max_rise`, `arrival_min_rise` and `slew_max_rise` of
every pin on the 68 trunk and clock-logic nets. Routed lengths per layer were
read from the same database with the OpenROAD Python wire decoder, and per-net
capacitance from the SPEF, by scratch scripts as well.

The model versions are the engine of commit c3c317d (old), that engine with
the root's driving cell, and with the clock-logic nets' other loads as well
(the current engine, commit 09a6b37 on). The intermediate version was built
from a copy of the current source with the other loads switched off. The
layer factors were tried on a copy of the bundle with only `rc.json`
rewritten.

## Causes

**Root port.** The SDC sets `set_driving_cell -lib_cell BUFx4_ASAP7_75t_R
-pin Y [all_inputs]`, which covers `clk_in`. The engine timed the root net
from an ideal port and read 3.6 ps and 10.8 ps of slew at the first buffer's
input (func SS, late), where the timer reads 18.3 ps and 39.1 ps. The slower
slew costs the first stage another 11.4 ps, so about 26 ps of the common error
at SS came from the root. The timer adds the driving cell's delay into the
root net's load less its delay into no load. The engine now does the same and
matches the first pin to 0.1 ps.

**Divider leg.** The net of the divider flop's QN (`div_qn`) also reaches its
own D pin and the inverter `_05101_`, which carry no clock. The engine gave
the flop only the buffer `u_div_buf` as load, so the clock-to-output arc was
4.7 ps fast and `u_div_buf` 2.4 ps fast at SS. The coders stood 7 ps later in
half than in func against the model on both trees. The engine now lumps the
capacitance of such pins at the driver of every clock-logic net. On the
extracted parasitics the divider leg then matches the timer to 0.1 ps
(`u_div_buf/A` 341.2 ps in both, slew 46.6 against 46.5 ps).

**Wire parasitics.** On the extracted parasitics the engine's model is within
0.6 ps of the timer on every stage of trunk6 at func SS but the one after the
coders' mux (2.9 ps, below), so the rest of the spread is the engine's own
wire. Its per-net wire capacitance stands 0.82 to 1.77 times
below the extracted one on trunk6's trunk nets (341.4 fF extracted against
325.5 fF modelled in all). A quarter of the extracted capacitance is coupling
(63.6 fF on the trunk nets, 20.3 fF of it between the engine's own nets). One
net shows it plainly: `ctr_net_3363` (128 um, mostly M6) is modelled at
14.37 fF and extracted at 19.24 fF, 9.30 fF of which couples to the repair
net `net1015` and 2.62 fF to `_02852_`. Its sinks then see 97.5 and 114.3 ps
of slew against the model's 75.3 and 82.4 ps, and the coder and tile branches
below it come 8.1 ps later than modelled. The branch of `ctr_net_3341`, which
runs beside `ctr_net_3606` with 3.67 fF between them, is 8.2 ps late on
`u_tile3` and 6.4 ps on `u_tile1`. The two mirrored tiles' 8 ps is this
wire, not their orientation: on the extracted parasitics all four tiles
stand at -0.6 ps.

The routed length is not the cause. The routed trunk nets hold 3,165 um on M4
to M7 and 199 um on M1 to M3 against the engine's 3,376 um, and
`ctr_net_3363` routes 20.7, 9.5, 76.6 and 18.8 um on M4 to M7 against the
engine's 22, 10, 76 and 20 um. A least-squares fit of the extracted
capacitance of all 155 trunk and leaf nets on their routed length per layer
gives 0.102, 0.092, 0.102 and 0.089 fF/um on M4 to M7 (the bundle has 0.087,
0.087, 0.124 and 0.109 fF/um, the sampled figures times 1.3) and 0.141 fF/um
on M1 to M3, with 17.5% of scatter per net left. The same fit on trunk3's
routed nets gives 0.101, 0.083, 0.093 and 0.092 fF/um (16.9% scatter), so the
layer figures hold from one run to the other while the coupling of single
nets does not. Each fit, applied to the other run, lowers the spread there
(trunk6 at func SS 17.3 to 12.3 ps with trunk3's figures, trunk3 8.6 to
5.3 ps with trunk6's). The trunk flow's export now scales the sampled
capacitance by 1.52, 1.31, 1.03 and 1.08 on M4 to M7, the mean of the two
fits, in place of 1.3 on every layer. The trunk runs more of its length on M6
and M7 than the signal wiring does, which the single factor missed.

## Figures

Error spread / mean error in ps, measured minus modelled, per mode, corner
and derate view. The last column times the same tree with the current engine
on the extracted parasitics of its own run and corner.

Run `trunk6`:

| scenario | view | old model | with root drive | with clock-logic loads | on extracted parasitics |
|---|---|---|---|---|---|
| func/slow | late | 17.3 / +29.8 | 17.3 / +2.5 | 17.3 / +2.5 | 4.6 / +0.2 |
| func/slow | early | 14.4 / +18.6 | 14.4 / -6.1 | 14.4 / -6.1 | 3.1 / -8.2 |
| func/fast | late | 12.4 / +15.0 | 12.4 / +4.8 | 12.4 / +4.8 | 1.6 / +0.3 |
| func/fast | early | 9.0 / +9.6 | 9.0 / +0.4 | 9.0 / +0.4 | 1.9 / -3.6 |
| half/slow | late | 24.5 / +33.2 | 24.5 / +5.8 | 17.3 / +3.8 | 4.6 / +0.2 |
| half/slow | early | 14.4 / +20.3 | 14.4 / -4.4 | 14.4 / -6.3 | 7.5 / -9.5 |
| half/fast | late | 17.0 / +16.3 | 17.0 / +6.1 | 13.3 / +5.0 | 1.7 / +0.3 |
| half/fast | early | 10.6 / +10.4 | 10.6 / +1.1 | 9.0 / +0.2 | 3.5 / -4.1 |

Run `trunk3`:

| scenario | view | old model | with root drive | with clock-logic loads | on extracted parasitics |
|---|---|---|---|---|---|
| func/slow | late | 8.6 / +10.0 | 8.6 / -17.4 | 8.6 / -17.4 | 4.6 / +0.4 |
| func/slow | early | 10.1 / +0.5 | 10.1 / -24.3 | 10.1 / -24.3 | 3.0 / -8.1 |
| func/fast | late | 5.4 / +6.6 | 5.4 / -3.6 | 5.4 / -3.6 | 1.6 / +0.3 |
| func/fast | early | 5.6 / +2.0 | 5.6 / -7.2 | 5.6 / -7.2 | 1.9 / -3.6 |
| half/slow | late | 18.2 / +14.0 | 18.2 / -13.5 | 10.9 / -15.5 | 4.6 / +0.4 |
| half/slow | early | 8.2 / +2.9 | 8.2 / -22.0 | 8.5 / -23.9 | 7.5 / -9.4 |
| half/fast | late | 9.2 / +8.4 | 9.2 / -1.9 | 5.5 / -2.9 | 1.6 / +0.3 |
| half/fast | early | 4.9 / +3.2 | 4.9 / -6.0 | 4.9 / -7.0 | 3.4 / -4.1 |

With the layer factors (the bundle's capacitance divided by 1.3 and scaled
by 1.52, 1.31, 1.03 and 1.08), against the current engine on the bundle as it
was:

| run | scenario | view | current engine | with layer factors |
|---|---|---|---|---|
| `trunk6` | func/slow | late | 17.3 / +2.5 | 13.1 / +17.3 |
| `trunk6` | func/slow | early | 14.4 / -6.1 | 10.6 / +7.2 |
| `trunk6` | func/fast | late | 12.4 / +4.8 | 11.6 / +10.6 |
| `trunk6` | func/fast | early | 9.0 / +0.4 | 7.2 / +5.7 |
| `trunk6` | half/slow | late | 17.3 / +3.8 | 13.1 / +18.1 |
| `trunk6` | half/slow | early | 14.4 / -6.3 | 10.6 / +6.7 |
| `trunk6` | half/fast | late | 13.3 / +5.0 | 11.4 / +10.6 |
| `trunk6` | half/fast | early | 9.0 / +0.2 | 6.7 / +5.2 |
| `trunk3` | func/slow | late | 8.6 / -17.4 | 5.0 / -2.9 |
| `trunk3` | func/slow | early | 10.1 / -24.3 | 6.5 / -11.2 |
| `trunk3` | func/fast | late | 5.4 / -3.6 | 3.1 / +2.1 |
| `trunk3` | func/fast | early | 5.6 / -7.2 | 2.8 / -2.0 |
| `trunk3` | half/slow | late | 10.9 / -15.5 | 10.2 / -1.4 |
| `trunk3` | half/slow | early | 8.5 / -23.9 | 6.3 / -11.1 |
| `trunk3` | half/fast | late | 5.5 / -2.9 | 4.7 / +2.6 |
| `trunk3` | half/fast | early | 4.9 / -7.0 | 2.9 / -2.0 |

The common part moves by up to 15 ps with the factors, in opposite
directions on the two runs, and does not move the skew. The spread falls in
every scenario. What is left on trunk6 is mostly the two nets with coupling
to later signal wires above, and on trunk3 in half at SS the coders' 5 ps
from the divider flop's clock branch of `ctr_net_3363`.

The reduced chip gives a third case with another floorplan. Its stored run
`trunk-c13` (`build/chip/reduced`, bundle exported before the 1.3 factor,
so at the sample's figures) measured 16.8/14.7/10.5/14.7 ps of skew. A fit of
its 55 trunk nets gives factors of 1.55, 1.52, 0.95 and 0.87 on M4 to M7
(22.7% scatter), the same pattern as the first chip's, with M5 heavier.
Timed again at func SS (late view), spread / mean in ps:

| model | `trunk-c13` func/slow | half/slow | func/fast | half/fast |
|---|---|---|---|---|
| old, sample figures | 3.7 / +68.2 | 4.0 / +68.1 | 6.9 / +29.3 | 6.9 / +28.8 |
| current, sample figures | 3.8 / +35.1 | 11.4 / +32.9 | 6.9 / +18.0 | 7.9 / +16.5 |
| current, 1.3 on every layer | 11.9 / -2.5 | 8.4 / -1.4 | 7.6 / +1.3 | 7.6 / +1.5 |
| current, layer factors | 9.3 / -4.9 | 9.3 / -3.6 | 7.1 / +1.2 | 7.1 / +1.3 |
| current, extracted parasitics | 4.3 / +0.1 | 4.2 / +0.1 | 1.4 / +0.3 | 1.4 / +0.3 |

This tree was balanced by the engine on the sample's figures, so its spread
is smallest there, where every net is about equally short of its extracted
capacitance and the error is a common +35 ps. Against the 1.3 factor that the
flow used until now, the layer factors lower the spread on all three trees.
The divider's other loads raise the half-mode spread on this tree at the
sample's figures, because they uncover a shortfall of the engine's wire on
the func leg to `u_clkmux/A1` (22.1 ps) that was larger than on the divider's
clock branch (15.2 ps). On the extracted parasitics both modes agree to
0.1 ps.

The old model's late figures of the first column are those of
`flow/trunk/port_errors.py` in runs/trunk-first.md. The two fixes remove the
mode difference of the late view (half equals func on trunk6 at SS) and most
of the common error at SS. The spread left with the engine's own wire is
17.3 ps on trunk6 and 8.6 to 10.9 ps on trunk3, above the 7.9 ps budget at
SS on both, and it is the wire's alone.

## Reduced chip end to end

One reduced-chip trunk was built and routed with the current engine and the
layer factors (engine and flow of commit a8db4e2, placement and bundle stamp
copied from the stored reduced chip, the bundle exported again because the
export changed):

    make -C flow/trunk trunk ARR=reduced RUN=trunk CORES=4

The build took 7.1 s and met every check with 7.23/7.12/5.74/6.78 ps of skew
in its own model (func SS and FF, half SS and FF) and 7 stages. Detailed
routing took 8 min 44 s on 4 threads and left no violation. Measured:

    scenario      skew   late  early  mixed  stages  trunk viol  setup wns/tns      hold wns/tns
    func/slow      4.2    4.2    1.0   70.2  7                0     19.8       0.0     14.5       0.0
    func/fast      9.1    9.1    8.2   45.3  7                0    175.5       0.0     13.5       0.0
    half/slow      7.2    7.2    2.8   75.1  7                0     19.8       0.0     14.5       0.0
    half/fast      7.3    6.0    7.3   42.2  7                0    175.5       0.0     13.5       0.0

| scenario | late view | early view |
|---|---|---|
| func/slow | 7.3 / +8.2 | 0.7 / -1.0 |
| func/fast | 4.5 / +6.1 | 1.1 / +1.8 |
| half/slow | 5.0 / +7.6 | 6.3 / -3.0 |
| half/fast | 2.1 / +5.4 | 3.2 / +0.7 |

(error spread / mean error in ps). The first build is inside the bound in
every scenario, and the error spread is inside the 7.9 ps budget in every
scenario and view, against the last measured reduced trunk (`trunk-c13`,
16.8/14.7/10.5/14.7 ps). The trunk's capacitance at SS is 172.4 fF. No stock
baseline was run beside it, so no bar against the stock tree was judged, and
the guide check and a refinement round were not run. The first chip was not
built or routed again.

## Still open

- Wire capacitance per net. Coupling to nets routed after the trunk is not
  known when the engine builds, and it moved single branches by 6 to 8 ps
  here. A spacing rule on the long trunk nets would make it small and
  predictable. It was not tried, because the rules and layers of the trunk are
  chosen elsewhere and a trial needs a routed chip. Refinement corrects it per
  port, since it is measured.
- The coders' mux (`AO22x2`). On the extracted parasitics the coders stand
  2.8 to 3.1 ps late at SS and 1.4 ps at FF. The mux delay matches the timer
  to 0.3 ps, but the timer reads 31.4 ps of slew at its output where its own
  `report_dcalc` from `A1` gives 22.2 ps and the engine 23.0 ps, and the next
  buffer is 2.9 ps slower for it. The arcs from `A2` and `B2` are disabled by
  the constants and the arc from `B1` by the mode's `set_disable_timing`. The
  worst of `A1`'s conditional arcs was tried in the engine and changed
  nothing, so it was not kept. Where the timer's slew comes from is not known.
- The early view. The timer's early arrivals stand 0.889 of the late ones on
  every stage (0.872 at the root), against the 0.905 that the derates give,
  so the early mean is 8 ps lower than the late one at SS. It is common to
  every port apart from 1 to 2 ps, and 3 to 4 ps more on the coders in half,
  where the divider's early arc is involved. The cause was not found.
- Whether the first chip's first build now measures inside the bound was
  not checked. Only the reduced chip was built and routed with the new
  model (above). The layer factors were fitted on the first chip, and the
  reduced chip's own fit puts M5 at 1.52 rather than 1.31, so the factors
  are the chip's, not the process's.

## Refinement's known misses

Two changes were made. The padding program kept every port inside a window
around the common target
with one excess per slot that all ports shared, so when a target could not
move far enough the early port fell as far as the late one stood out. The
program now pays first for the spread of each slot's ports beyond the
window's width and only then for ports outside the window, with a late and an
early excess apart. And the program can only add wire, while the branch that
measures late may be the one the build padded. Refine now takes such padding
out first, routing an edge again on its shortest path while the corrected
spread falls. `cargo test --release` in `engine/`:

| test | before | after |
|---|---|---|
| `refine::tests::measured_error_is_padded_out` | 9.74 / 7.08 ps at SS / FF, listed miss | 6.54 / 3.82 ps, passes |
| `refine_on_stored_arrivals_corrects_the_model_and_stops_inside_the_noise_allowance` | 24.3 ps at SS, listed miss | 12.96 / 14.45 ps at SS / FF, listed miss |

The second case now closes its planted 32 ps on the dmux inside the stop of
0.90 B = 20.25 ps, by taking out the build's hairpin on the dmux branch and
two resizes. It stays a known miss for its boundary step: on the refined tree
a measurement 0.25 ps outside the stop finds no element left, because the
tile branch buffer sits one gcell from its driver with no room for a hairpin
below it and the dmux port slew is at the low edge of its latency table, so
refine writes no change where the test expects one.

On trunk6's stored arrivals (the bundle exported again for `trunk6-r1`, the
tree and measurement of `trunk6`), refine now models 12.28, 7.22, 8.65 and
8.12 ps (func SS and FF, half SS and FF), against 11.00, 7.32, 15.08 and
8.28 ps from the refine of runs/trunk-first.md, with 3 cells and 9 nets
changed. That change list was not routed or measured.
