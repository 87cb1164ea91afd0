# Cross-check of the measurement on the reduced chip

The stock baseline of the reduced chip (`build/chip/reduced/base`, routed
and extracted with the flow files of commit ecc5370) was measured three ways
and each measurement was compared with flat timing and with signoff, using
the cross-check scripts of commit cbdede4:

    make -C flow/trunk measure-base ARR=reduced BASE=base
    make -C flow/crosscheck ARR=reduced RUN=base -j3 MEASURE=... REPORT=...

Flat timing linked 56,109 leaf cells (top and seven partition copies) and
took 36 to 41 s a mode and corner on one core. Signoff ran
`--only timing` on its own copy of the chip configuration (the reduced views,
corners SS and FF), in about 45 s a session.

## The measurement as committed

`measure-base` stops in its first session with `STA-2204 get_property NULL
is not an object`. The stock tree builder leaves dummy load cells
(`clkload0` to `clkload17`, inverters and buffers) whose outputs have no net,
and the clock network tracer queues the missing net of each. No figure of the
committed measurement exists for this database.

## With the tracer fixed

A copy of the package that skips an output without a net (measurement A)
measures every scenario. In `func` it agrees with flat timing, and in `half`
it misses the coders by the whole source latency of the divided clock:

| scenario | port | measured | flat | difference |
|---|---|---|---|---|
| half slow late | u_coder0/clk | 275.05 | 855.32 | +580.27 |
| half slow early | u_coder0/clk | 228.98 | 721.27 | +492.28 |
| half fast late | u_coder0/clk | 161.57 | 487.15 | +325.57 |
| half fast early | u_coder0/clk | 135.79 | 411.12 | +275.33 |

The measurement session reads the chip SDC without `::clock_tree_built`, so
the SDC leaves every clock ideal. The master clock's arrival at a partition
port is the same either way, which is why `func` agrees, but an ideal
generated clock has no source latency, so `clk_half` counts from
`u_div_buf/Y` and the path from `clk_in` through the divider (581 ps at SS,
326 ps at FF) drops out. The spec's rule that the divider's source
latency counts in the coders' arrivals is not met. The same ideal clocks give
`measure.json` top timing that signoff does not see: func SS setup 57.4 and
hold 51.3 ps against signoff's 12.5 and 6.3, half SS setup 57.4 against
-219.8 ps.

## With propagated clocks

Measurement B also reads the SPEF before the SDC, sets `::clock_tree_built`
and propagates every clock, as signoff does. The comparison then passes
(`build/crosscheck/reduced/base/crosscheck-propagated.txt`):

| mode | corner | view | skew A | skew B | flat | spread B |
|---|---|---|---|---|---|---|
| func | slow | late | 81.07 | 81.07 | 79.84 | 2.02 |
| func | slow | early | 80.97 | 80.97 | 79.21 | 1.84 |
| func | fast | late | 44.48 | 44.48 | 43.46 | 1.25 |
| func | fast | early | 42.65 | 42.65 | 42.23 | 0.94 |
| half | slow | late | 196.41 | 459.46 | 458.94 | 2.02 |
| half | slow | early | 178.15 | 382.01 | 382.60 | 1.84 |
| half | fast | late | 108.45 | 244.62 | 244.44 | 1.25 |
| half | fast | early | 96.57 | 203.03 | 203.72 | 0.94 |

Its top timing equals signoff's in every mode and corner (func SS setup 12.46
and hold 6.34 ps, half SS -219.79 and -227.93 ps). Signoff's mean arrival at
the top's registers equals flat timing's to 0.01 ps (clk 406.72 ps at SS,
`clk_half` 794.67 ps), so both read the same layout and parasitics.

## The committed measurement after the fix

Commit 83b1f48 makes the same two changes in the package. `measure-base` then
measured the same database, and `make -C flow/crosscheck ARR=reduced
RUN=base` passes with figures equal to measurement B's
(`build/crosscheck/reduced/base/crosscheck.txt`): largest port difference
-4.16 ps (u_tile2/clk, func slow early), largest spread 2.02 ps against the
2.25 ps tolerance.

## What is left

The remaining port differences are -1.9 to +0.1 ps in the late view and -4.2
to -1.4 ps in the early view, and their spread (2.02 ps at most) uses 0.09 B
of the 0.10 B margin. The trunk column holds the port net's own wire delay in
flat timing (1.4 to 2.6 ps at SS with an ideal ramp on the port, timed in a session
of each partition alone) and the partition column holds the same amount taken out of
the table, so they cancel except where the Liberty view's port model is off.
That view gives the port one lumped capacitance, the whole internal port net
at its maximum (7.5 fF on the coder, behind up to 900 ohm of wire). Flat
timing sees the resistance and, in the early view, the smaller minimum pin
capacitance of the two buffers on the net. The measured port is therefore
late by up to 1.3 ps behind a strong driver (u_tile2, slew 21 ps) and by 1 to
1.5 ps in every early view, and its slew is a few ps too large, which the
table turns into another 0.5 to 1 ps.

Flat hold is worse than signoff's at func SS (-7.8 against +6.3 ps), on
`u_coder0/m_data[14]` to `gen_coder[0].u_stage_out.skid_data[14]`, a path
that signoff times through the coder's view. Signoff also reports that
`phase_en` and `rst_coder_sync_n` have no parasitics, since the held nets are
special wires that the extractor skips.

Not run: the typical corner, the engine's trunk (only the stock baseline
existed), and the first chip, whose baseline was still in detailed routing.
`make -C flow/crosscheck selftest` was seen to fail the comparison on one
port moved by 0.2 B (func slow late spread 5.29 ps, on the committed
measurement).
