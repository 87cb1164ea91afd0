# Refine on the first chip's stored arrivals

The first chip's trunk run (runs/trunk-first.md, run `trunk`) measured 18.3,
12.1, 22.7 and 15.0 ps of skew (func SS and FF, half SS and FF) against a
bound of 22.5 ps. Its first refine round, run in the chip flow on the bundle
exported again from the repaired database, made the trunk worse after
routing. Here the refine was run again on the same stored inputs, in seconds
and without the chip flow:

    calamansi-cts refine --bundle build/chip/first/trunk-r1/bundle \
        --tree build/chip/first/trunk/engine/tree.json \
        --measured build/chip/first/trunk/measure/measure.json --out OUT

## Cause

The measured late arrivals stand 57.6 to 69.6 ps after the model's at SS and
29.4 to 36.0 ps at FF. Refine added each port's whole error to the model and
left the common targets free. Its program then met the different error
ratios at SS and FF by delaying every branch, which raised the targets from
606.3 to 788.4 ps (SS) and from 332.0 to 438.1 ps (FF). The registers take no
measured correction, so against those targets they read up to 212 ps of
error. The moves were far larger than any measured error, so the corrections
measured on the old trunk no longer held for the new one, and rounds of the
program that made the corrected skew worse were kept.

Three smaller faults were found on the way. A measurement without an early
view corrected the early view by the late arrival minus the early model, so
the early correction carried the derate and latency difference of the two
views. Refine drew guides again for every net, so 45 leaf nets that nothing
had touched changed their guides. A measurement missing a mode or corner was
taken as a zero error.

The bundle exported again lists the trunk's own `ctr_` cells as clock-logic
cells. This was checked and counts nothing twice, because the trunk is rebuilt
from the tree file. Timed on the re-exported bundle, the tree gives the
build's port arrivals to 0.1 ps.

## Fix

Refine now holds each corner and view at the measured common arrival, the
midpoint of the measured port arrivals over both modes, so an error shared by
every port neither moves a target nor pads a branch. A target may move from
there only as far as keeps every register inside the build's register error,
and elements on a net that also reaches registers are not used. The padding
is planned over several rounds at the corrected timing, then drawn, and the
best round by corrected skew is kept, or none. Nets that refine leaves alone
keep the tree's guides. A late-only measurement gives both views the late
error, and a port without an arrival in an active mode and corner is an
error. The tree file keeps the model's targets, so eco still holds them.

## Figures

The fixed refine is the engine of commit 0218fbe. Skews are the larger of the
two derate views. The refine figures are the model with the measured
corrections, the measured figures come from routing and extraction.

| figure | measured, run `trunk` | refine before the fix | measured after it (`trunk-r1`) | refine after the fix |
|---|---|---|---|---|
| skew func SS / FF | 18.3 / 12.1 ps | 19.74 / 15.49 ps | 28.3 / 23.3 ps | 8.47 / 11.08 ps |
| skew half SS / FF | 22.7 / 15.0 ps | 24.29 / 11.96 ps | 33.9 / 20.6 ps | 8.62 / 11.93 ps |
| common target SS / FF | 606.3 / 332.0 ps (build) | 788.4 / 438.1 ps | | 667.5 / 364.7 ps |
| register error SS / FF | 41.8 / 27.2 ps (build) | 212.3 / 131.6 ps | | 41.8 / 27.2 ps |
| cells and nets changed | | 10 and 60 | | 6 and 6 |
| trunk C at SS, model | 173.5 fF (build) | 259.5 fF | 306.2 fF measured | 184.3 fF |

The measured common arrival is 61.2 ps after the model's target at SS and
32.7 ps after it at FF, and the targets were not moved from it. The change
list resizes six trunk buffers (four to BUFx8, one BUFx6f to BUFx8, one BUFx4
to BUFx6f) and gives six nets new guides, five of them for about 110 um of
padding wire on the dmux, coder and tile branches. The tree file keeps the
build's targets of 606.3 and 332.0 ps.

    pass targets   measured common arrival fast 364.7 ps, +32.7 ps from the model's,
                   slow 667.5 ps, +61.2 ps from the model's; targets moved fast +0.0 ps, slow +0.0 ps from it
    FAIL engine skew   every scenario within 9.00 ps

The corrected skew stays above the engine's own 9.0 ps at FF, so refine exits
1, and 14 port scenarios are listed up to 1.5 ps outside the window. The
early and late views disagree by more than the model can follow. At SS the
coders' error is 12.9 ps smaller in the early view than the derate explains,
against 6.2 to 6.5 ps for the other partitions.

## Tests

Five unit tests in `engine/src/refine.rs` cover the causes. Each failed on
the refine of commit 1157aa3 and passes now: a common offset moves neither
targets nor change list, registers keep the build's error, a late-only
measurement corrects the early view alike, an untouched net keeps the tree's
guides, and a measurement without a corner is refused. The existing test of
a 21 ps error now expects the corrected skew below half the measured one
rather than within 0.4 B, because its targets may no longer move freely. The
whole engine suite passes (`cargo test --release`).

## Not run

The refined tree was not applied, routed or measured, so the routed figures
after the fix are not known. The chip flow is run separately. The engine test
`refine_on_stored_arrivals_corrects_the_model_and_stops_inside_the_noise_allowance`
still fails and stays ignored. Its build of the two-port case ends with
17.9 ps of skew at SS, so the planted 32 ps error gives only 14.1 ps of
measured skew, below the 0.90 B that the test needs before refine runs.
