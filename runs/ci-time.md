# CI time

The last CI run took 2,794 s on 15 cores, against an aim of about 20 minutes.
Its runner took the suites one at a time, and inside the reduced chip's run
each group of steps waited for the slowest step of the group before it. Both
runs below were made from a fresh clone with an empty environment and HOME,
`env -i HOME= PATH=... FLOW_HOME=... .ci/run`, pinned to four cores because
the machine was shared with other work.

## Runs

| run | commit | cores | wall time | outcome |
|---|---|---|---|---|
| old runner | 1157aa3 | 4 (`E2E_CORES=4`) | 1,280 s, cut short | the three partition runs were ended by a SIGTERM from outside the run, 909 s in, during detailed routing |
| new runner | 78633d5 | 4 (`TEST_CORES=4`) | 4,230 s | `suites: 10 passed, 0 failed`, four known misses as listed |

The changes after 78633d5 (d42fbf7, ee1be9c) only change the cores that the
reduced chip's steps get on a large machine. At four cores they give exactly
the shares of the run above. a84b836 reports a listed suite that could not
run for a failed suite before it as failed. `tests/run_all.sh reduced-place
constraints faults reduced-bars engine-misses` was run again at ee1be9c on
that run's build folder, and four quick suites at a84b836, with the same
outcomes.

| suite | old runner (s) | new runner (s) | outcome in the new run |
|---|---|---|---|
| engine-unit | 60 | 114 | pass |
| engine-misses | 0 | 1 | known miss |
| tb-tile, tb-coder, tb-dmux | 8, 11, 9 | 14, 23, 14 | pass |
| tb-chip | 35 | 47 | pass |
| tcl | 47 | 69 | pass |
| reduced-partitions | (inside reduced-chip) | 1,443 | pass, 6 steps |
| views | 10, failed for want of a routed partition | 77 | pass, 23 checks |
| reduced-place | (inside reduced-chip) | 192 | pass, 2 steps |
| constraints | 0, failed for want of a placement | 9 | pass |
| reduced-chip | 909, stopped | 2,595 | known miss, 6 steps passed, both guide checks failed |
| reduced-bars | 0 | 0 | known miss, 24 bars met, 5 missed |
| faults | 191, F02 not planted | 100 | known miss, F01 and F02 caught, F03 not |

In the new run the suites ran side by side, so a suite's time includes
waiting for cores. The reduced chip had three of the four cores, one thread
for each of its side-by-side steps.

| step (one thread) | time (s) | of it detailed routing, CPU (s) |
|---|---|---|
| partition tile, coder, dmux | 1,434, 1,106, 1,409 | 882, 633, 919 |
| views of each partition | 9 to 12 | |
| place, bundle | 177, 15 | |
| trunk, refine | 1,281, 1,242 | 1,024, 1,026 |
| stock baseline, rerun | 2,574, 2,573 | 2,354, 2,354 |
| measurement of each stock run, guide checks | 21, 5 | |

## Changes

Suites now start as soon as the suites they need have ended and their cores
fit, and the reduced chip is split into three suites (partitions and views,
placement and bundle, routed runs) so that the views' checks, the constraint
check and the planted faults start as soon as their inputs exist. Inside the
reduced chip each partition's views are built as soon as that partition is
routed, the stock runs start straight after placement, each measurement
follows its own run, and the trunk's guide check runs beside the refinement
round.

The engine is built once, into the build folder that the trunk flow uses, so
the trunk's and refinement's `cargo build` find it current. The planted
faults still build their own copies. Each copy has its own build folder with
the partitions, views and chip linked from the checkout's, so that the rows
run side by side. A row's clean-copy check is skipped only when a suite of the
same run passed with the same command on the same commit in a checkout with
nothing changed, which is the same check on the same files.

## Estimate on 15 cores

The 15-core figure was not measured. It is estimated from the one-thread
times above, with detailed routing at 0.85 of a core for each thread, global
routing of a partition at 0.6 of its one-thread time, and every other step at
its one-thread time.

| phase | old runner (s) | new runner (s) |
|---|---|---|
| other suites before the reduced chip | 170 | beside the partitions |
| partitions and views, 5 threads each | 720 | 690 |
| placement and bundle | 175 | 175 |
| stock runs and trunk | 774 (5 threads each) | 965 (4 threads each, trunk and refine 5) |
| refinement round beside the measurements | 457 | in the row above |
| guide checks, views, constraints, bars, faults | 290 | beside the routed runs |
| total | 2,590 | 1,830 |

The same model gives 2,590 s for the old runner where 2,794 s was measured
before the extra repair step of the post-placement flow, so it reads low by a
tenth or more. Scaled by that, the new runner needs about 2,000 s, 31 to 34
minutes.

## What is left

The stock runs' detailed routing (2,354 s of CPU each) and the trunk's two
routed runs in a row set a floor of about 16 minutes after placement, and the
partitions about 11 minutes before it, because most of their steps are single
threaded. Twenty minutes needs the stamped builds of earlier CI runs kept
between runs, as the fix of R14 in the design review intends for the
partition views. flow/redo.sh puts each input's absolute path in its stamp,
so a fresh clone at another path would redo every stage even with the builds
restored.

## Rehearsal before landing

A clean clone of commit 7587d59 ran `.ci/run` with an empty HOME and an
empty environment apart from PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE, on
all 15 cores, while one full-chip trunk run (6 threads) shared the machine:

    suites: 11 passed, 0 failed in 1488s on 15 cores

| suite | time (s) | outcome |
|---|---|---|
| engine-unit | 46 | pass |
| engine-misses | 1 | known miss |
| tb-tile, tb-coder, tb-dmux, tb-chip | 8, 11, 9, 38 | pass |
| tcl | 49 | pass, 20 tests |
| reduced-partitions | 536 | pass |
| views | 78 | pass, 23 checks |
| reduced-place | 154 | pass |
| constraints | 7 | pass |
| faults | 33 | pass, F01, F02 and F03 caught |
| reduced-chip | 798 | known miss, 6 steps passed, both guide checks failed (11 nets each) |
| reduced-bars | 0 | known miss, 22 of 29 bars |

A second clean clone, of commit 11f0129 with the machine otherwise idle,
passed the same way in 1,416 s (`suites: 11 passed, 0 failed in 1416s on 15
cores`), with the reduced chip again at 22 of 29 bars and 11 nets outside
their guides in each check.
