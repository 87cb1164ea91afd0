# Engine stage model against the timer

The measurement times the trunk with OpenSTA's default delay calculator on
extracted parasitics, so every difference between the engine's stage model and
that calculator is model error that refinement has to remove. The engine's
first model (a Ceff matched by charge at the end of the ramp, the table slew at
Ceff as driver slew, Elmore wire delay and root-sum-square slew at the sinks)
was compared with the timer on simple nets, and replaced.

## What was run

The timer side is OpenSTA 3.1 (`sta`) with the ASAP7 INVBUF RVT SS Liberty, a
netlist of BUFx2 into BUFx12 into BUFx4, `set_input_transition 40` on the
input, and the BUFx12's output net read from a hand-written SPEF: a ladder of
20 equal sections of 11.9 ohm/um and 0.176 fF/um, 50, 200 or 400 um long. The
figures are from

    report_checks -rise_through u2/A -fields {slew cap input_pins} -digits 3 -unconstrained

The BUFx12 input slew is 15.35 ps in every case. The engine side is a scratch
program (not committed) that calls `timing::stage` on the same ladder with the
same library, built from the crate at 14e01b2~1 (old model) and 14e01b2 (new
model). The new model's figures are also asserted by
`timing::tests::driver_and_wire_follow_the_timer` with the few table values it
needs typed in.

## Figures

All in ps, rise.

| ladder | figure | OpenSTA | old model | new model |
|---|---|---|---|---|
| 50 um | gate delay | 35.31 | 35.54 | 35.30 |
| | driver slew | 23.50 | 21.42 | 23.50 |
| | wire delay | 2.85 | 2.92 | 2.85 |
| | sink slew | 24.75 | 22.37 | 24.75 |
| 200 um | gate delay | 40.57 | 42.32 | 40.59 |
| | driver slew | 59.97 | 33.28 | 60.08 |
| | wire delay | 36.02 | 43.11 | 36.00 |
| | sink slew | 123.68 | 100.39 | 123.76 |
| 400 um | gate delay | 42.22 | 43.76 | 42.27 |
| | driver slew | 77.22 | 35.95 | 77.28 |
| | wire delay | 133.82 | 169.99 | 133.79 |
| | sink slew | 422.06 | 375.22 | 422.09 |

On 200 um the old model was 8.8 ps late on the stage and 23 ps short on the
sink slew, and the error grew with wire length, so branches of different length
carried different errors.

## Cause and fix

The timer fits a ramp source behind a resistance to the NLDM tables on the pi
model of the net (Dartu, Menezes and Pileggi), reports the gate delay from the
table at the fitted Ceff, and measures the driver pin's slew on the pi model's
own response, which is far slower than the table slew when most of the
capacitance sits behind the wire's resistance. Each load then sees that
waveform through a single pole at its Elmore delay, so the wire delay is below
the Elmore figure. The new model does the same (see the timing model section
of the engine library reference).

Two more nets were checked against the timer on hand-written SPEF. A BUFx12 driving a 100 um trunk that splits
into 50 um to a BUFx4 and 200 um to a BUFx12 is within 0.11 ps of the timer at
both sinks (test `timing::tests::branches_follow_the_timer`). A port with no
driving cell and `set_input_transition 20` into a 100 um ladder to a BUFx2
gives 7.676 ps of wire delay and 44.334 ps of slew in the timer, and the same
from `timing::ideal_stage` (ln 2 times the Elmore delay, and 20 ps plus ln 9
times it).

The divider's kind of stage was checked as well: a DFFHQNx1 (ASAP7 SEQ RVT SS)
clocked at 10.1 ps, its QN driving a 100 um ladder into a BUFx4.

| edge | figure | OpenSTA | new model |
|---|---|---|---|
| rise | clock to QN | 187.83 | 187.83 |
| | driver slew | 284.39 | 284.21 |
| | wire delay | 11.00 | 11.00 |
| | sink slew | 285.68 | 285.51 |
| fall | clock to QN | 170.31 | 170.29 |
| | driver slew | 214.68 | 214.48 |
| | wire delay | 10.96 | 10.96 |
| | sink slew | 216.36 | 216.22 |

## Not checked

Fall arcs were compared on the 200 um ladder and the split net only (within
0.08 ps). Nets from
the router's extraction, which have many more nodes and coupling, were not
compared, nor were nets of more than two sinks, multi-input clock-logic cells
with conditional arcs (the mux), or a root port with a driving cell.
