# Reduced chip's bars in CI: one known miss per bar

The `reduced-bars` suite runs `tests/e2e/bars.sh`, which judges the reduced
chip's refinement round against the stock tree with `tests/e2e/compare.py`.
Its known miss was listed for the whole suite, and compare.py printed a
`MISSED` row for each missed bar but no line that `tests/run_all.sh` reads as
a failing step. Any failure of the suite was therefore reported as the listed
hold miss: a second missed bar, and even a compare.py that could not read the
trunk's measurement, ended with 0 failed.

compare.py now ends with one line `FAIL  bar.KIND[.MODE][.CORNER]` for each
missed bar (`bar.hold_wns.func.fast`, `bar.skew.half.slow`, `bar.stages.func`,
`bar.max_transition.slow`, `bar.drc`, `bar.trunk_capacitance`), after the
table. The lines come last, so that a crash before them leaves a log that
names no step, which fails a suite whose miss is limited to steps. The row in
tests/known_misses.txt is limited to `reduced-bars:bar.hold_wns.func.fast`,
the one bar that missed in the clean-clone rehearsal at f47091b (+13.8
against +14.2 ps). The routed stage of `tests/e2e/run.sh` also prints the
bars into the `reduced-chip` suite's log, where a `FAIL  bar.*` line would be
read as a failing step of that suite beyond its guide checks, so it now
indents them.

## Demonstration on a copy

The trunk measurements are synthetic, in `tests/cases/bars`, with the reduced
chip's figures of runs/chip-reduced.md and the hold WNS at func FF set to
+13.8 ps (`hold.json`). `hold_skew.json` adds a skew of 23.9 ps at half SS
against the 22.5 ps bound, `every.json` misses all 29 bars and `met.json`
meets them. A copy of the checkout holds `tests/run_all.sh`, `bars.sh`,
`compare.py`, the `reduced-bars` line of tests/suites.txt and its row of
tests/known_misses.txt, with `base.json` as `base` and `base2` under
`build/chip/reduced/` and the case under test as `trunk-r1`:

    (cd COPY && TEST_CORES=1 bash tests/run_all.sh reduced-bars)

With `hold.json`:

    known miss  reduced-bars (1s) [bars: 28 passed, 1 failed] the refinement round's hold WNS at func FF, ...
    suites: 0 passed, 0 failed in 1s on 1 cores

and `build/test-logs/reduced-bars.log` ends with

    FAIL  bar.hold_wns.func.fast
    bars: 28 passed, 1 failed

With `hold_skew.json`:

    FAIL        reduced-bars (0s) bars: 27 passed, 2 failed; failed steps bar.skew.half.slow, beyond its listed miss (bar.hold_wns.func.fast), log in build/test-logs/reduced-bars.log
    known misses: 0
    suites: 0 passed, 1 failed in 0s on 1 cores

The same copy with the earlier row and compare.py of 28ac02b:

| trunk measurement | earlier row and compare.py | now |
|---|---|---|
| hold at func FF alone | known miss | known miss |
| hold at func FF and skew at half SS | known miss, 0 failed | FAIL, `bar.skew.half.slow` beyond the listed miss |
| none (compare.py cannot read it, exit 2) | known miss | FAIL, the log names no failing step |
| every bar met | UNEXPECTED | UNEXPECTED |

## Check in CI

`tests/e2e/bar_steps.sh` (suite `bar-steps`, one core, 2 s) runs these cases
on every landing. It checks compare.py's status and step lines on each case,
that the 29 bars of `every.json` name 29 different steps, that every step of
the `reduced-bars` row is one that compare.py prints, and the four verdicts
above through `run_all.sh` with the suite's own line:

    steps: 11 passed, 0 failed

It was seen to fail on three bad inputs, each in a copy of the checkout:

| bad input | failed checks |
|---|---|
| compare.py of 28ac02b, with no step lines | 6 of 11, among them `the hold bar alone: got '1', expected '1 bar.hold_wns.func.fast'` and `the listed bar alone is a known miss: got 'FAIL'` |
| the earlier row, for the whole suite | `the reduced chip's known miss names its bars: got '', expected 'known'` |
| a row naming `bar.hold_wns.func.FF` | `the reduced chip's known miss names its bars: got 'bar.hold_wns.func.FF', expected 'known'` |

## Not yet run

The reduced chip itself was not rerun. Its bars may move with changes to the
test chip's RTL, so the row stands for what missed at f47091b and is to be
revised after the next CI run. A bar that misses there and is not listed now
fails CI.
