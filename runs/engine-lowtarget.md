# Common target against the floor on the grid placements

On both placements of the bump-fed grid the engine settled its common target
far above the floor it reports: 547.4 ps at SS against a lowest target of
403.8 ps on the first chip, 651.7 ps against 411.1 ps on the second. The
builds below were made with

    calamansi-cts build --bundle BUNDLE --out DIR

on the first chip's and the second chip's placed bundles, each engine at its
commit, three cores shared between at most two builds.

## Cause

The first chip's tree of main shows the stages of the tiles' paths stacked
at one point. The root port drives 193 um to the top buffer at (113, 84) um,
and three more buffers stand on that spot before a 351 um net fans out to
the four tiles' last stages. On the second chip the root net is 349 um. The
tree was timed step by step through the settle on both bundles, latest port
at SS in the late view:

| step | first chip | second chip |
|---|---|---|
| topology as grown | 684.1 ps | 696.8 ps |
| after the size-up of the latest paths | 500.6 ps | 558.2 ps |
| with the reserve | 512.9 ps | 571.1 ps |
| padding rounds before the register join | 522.7 ps | 575.5 ps |
| right after the register join | 551.5 ps | 653.3 ps |
| built | 551.0 ps (target 547.4) | 655.4 ps (target 651.7) |

The largest single step is the join of the top's register tree. The
registers that the clock port drives were joined onto the root net, which
the model times through the SDC's driving cell, a BUFx4. The tree's feed
wire and input on that weak, long net delayed every port by about 25 ps on
the first chip and 75 ps on the second, and the registers' mean stood 75 ps
before the target on the second chip because the ports carried that delay
and the registers did not.

The stacked stages come from the level-by-level growth. A branch that joins
nothing at a level is promoted where it stands until the level where the
other inputs of its owner (here the divider's clock pin at level 5) wait.
The floor lays the same buffers evenly along the route.

## Changes

The registers of the clock port now hang below the trunk's top buffer
through one buffer of their own beside it, so the root net carries the top
buffer's input only. Where that takes a register clock pin on a trunk net
further over its share of the typical slew limit, the tree goes back onto the
root net. The settle judges a trunk whose divider pin breaks its share as one
that misses the build. Because the top buffer's net now times registers,
refine and eco no longer use an element whose driver's net times registers
through another node, which the register-mean tests of eco and refine
caught (eco moved a register by 1.5 ps at FF, refine moved the held mean).

The stacked stages are unchanged (see Not taken). The second chip's build
now reports:

    common targets: fast 326.4 ps, slow 577.8 ps
    lowest targets: fast 228.7 ps (u_coder3/clk, floor 233.2 ps), slow 411.1 ps (u_coder3/clk, floor 415.6 ps)
    capacitance slow: trunk 260.6 fF (wire 172.7, pins 87.9), leaf 1602.1 fF
    registers func/slow: 2040 pins from 571.2 to 606.3 ps, mean 589.2 ps, largest error against the target 28.5 ps
    pass register slew at typical     every register clock pin within 60 ps, on trunk nets within 39.0 ps: u_div/CLK 32.3 ps

| chip, engine | targets SS / FF | lowest SS / FF | registers' mean SS | trunk C SS | checks | run time |
|---|---|---|---|---|---|---|
| first, main (7248427) | 547.4 / 308.9 ps | 403.8 / 224.5 ps | 530.2 ps | 210.7 fF | all met | 216 s |
| first, 1f02181 | 523.6 / 292.2 ps | 403.8 / 224.5 ps | 534.5 ps | 201.4 fF | all met | 158 s |
| second, main | 651.7 / 380.8 ps | 411.1 / 228.7 ps | 576.5 ps | 276.8 fF | all met | 394 s |
| second, 1f02181 | 577.8 / 326.4 ps | 411.1 / 228.7 ps | 589.2 ps | 260.6 fF | all met | 409 s |

Commit 1f02181 hangs the registers below the top buffer. Its run times were
taken with another build beside it on the same three cores, as were main's.
The test suite gives 148 passed and 11 ignored, the ignored being the listed
known misses that main already has.

## Not taken

Two ways of laying the stacked stages along the route were built on top of
the register change. Each places the buffer above a branch that joins nothing
at its level a share of the way towards a point, the share being one over the
number of stages left before that point, instead of on the branch itself.

| spreading towards | first chip SS / FF, mean | second chip SS / FF, mean | failed check |
|---|---|---|---|
| the clock root | 521.4 / 294.0 ps, 533.4 ps | 545.7 / 307.2 ps, 565.7 ps | first: `u_div/CLK` 47.2 ps |
| the next higher level's items, else the owner | 505.2 / 284.0 ps, 528.6 ps | 599.1 / 354.0 ps, 577.0 ps | second: `u_div/CLK` 39.4 ps |

Towards the root, the tiles' chain ended at (114, 42) um on the first chip,
and the top buffer stood there, 168 um of wire from the divider. Towards the
next items, the chain ended beside the divider on the second chip, the half
leg came out early and the padding program put 137 um of wire on the
divider's edge. Each helps one chip and fails the divider's share on the
other, so neither was kept. The trunk capacitance was 213.7 and 250.5 fF
(root) and 210.3 and 333.3 fF (next items) at SS. Building both topologies
and keeping the better would have taken the first chip to 505.2 ps at SS
with the registers' mean 23 ps after the target, at about twice the run
time, and was not tried.

Before the register tree had its own buffer beside the top buffer, hanging
it below the top buffer failed the divider's share on the second chip
(68.3 ps, and 62.1 ps with the top buffer sized up again after the join).

## Still open

The floor times the root net as an ideal ramp, while the model and the
timer drive it through the SDC's BUFx4, so the floor is lower than any tree
can reach by that net's delay. The padding rounds also raise the target
after each round's sizes (the first round's size steps landed the coders
20 to 40 ps after the target the program had solved for), and that was not
changed.

Not run: routing, measurement, signoff and refinement of any of these trees.
Nothing here was routed, so the effect of the register tree's new position
on the routed trunk capacitance and on the measured register window is
unknown. Refine and eco were run only on the test suite's sample bundles.
