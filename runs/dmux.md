# dmux runs

The dmux was hardened with `make -C flow dmux VARIANT=...` from the commits named below. Figures come from the flow's
`6_report.json` and `6_finish.rpt` (both corners in one session) unless signoff is named. The full variant is LANES=4,
the reduced one LANES=1. Run 1 is kept under `build/flow/dmux-full-run1`, and the later runs under
`build/flow/dmux-VARIANT`, with every stage's database.

## Full size at 750 ps

Run 1 (`make -C flow dmux VARIANT=full CORES=3`, RTL and flow of commit 2eb268e) missed 750 ps by 2.4 ps at the slow
corner after routing. The global router had shown +2.1 ps, so detailed routing lost about 4.5 ps here. The failing
path ran from the arbiter's grant register (fanout 19, 141 ps clock to output) through the decode of the pop and the
staging queue's end count to the flush branch of a write pointer. The next path that did not depend on the grant,
from `m_ready` through the skid enable, had 23.5 ps, and the read pointer path 13.5 ps.

```
Startpoint: grant[1]$_SDFFE_PN1P_
Endpoint: gen_input[1].u_input.write_ptr[0]$_SDFFE_PN0P_
    19  141.46  363.49 ^ grant[1]$_SDFFE_PN1P_/Q (DFFHQx4_ASAP7_75t_R)
     1  151.50  576.09 v _11962_/Y (OR5x1_ASAP7_75t_L)
                 -2.43   slack (VIOLATED)
clk period_min = 752.43 fmax = 1329.03
```

The miss was small, and the logic behind it could be shortened without changing the ports or the behaviour at the
bus, so the period stayed at 750 ps and the cause was fixed (commit 2930646). The grant is also held one-hot. A staging
queue is non-empty when its pointers differ, which needs no subtraction. The granted input pauses for the cycle of a
flush, so the flush's write pointer no longer waits for the pop. Run 2 (`make -C flow dmux VARIANT=full CORES=3`,
commit 2930646) then met 750 ps. Its worst path is now the staging read mux into the write register, from a read
pointer with a fanout of 31, so 750 ps is the limit of this logic at RVT.

```
clk period_min = 749.48 fmax = 1334.26
worst slack max 0.52
```

| figure | run 1 | run 2 |
|---|---|---|
| commit | 2eb268e | 2930646 |
| cells after synthesis (macros included) | 8,000 | 8,079 |
| standard cells after routing (800 taps included, fill left out) | 9,397 | 9,567 |
| hold buffers inserted after the tree | 675 | 321 |
| standard cell area, um2 | 1,274 | 1,280 |
| macro area, um2 | 702 | 702 |
| core area, um2 (die) | 2,863 (3,093) | 2,863 (3,089) |
| utilization, cells and macros over core | 69.0% | 69.2% |
| utilization, standard cells over free core | 59.0% | 59.2% |
| routed wire, um | 38,099 | 38,984 |
| setup worst slack, slow corner (flow) | -2.43 ps | +0.52 ps |
| hold worst slack, fast corner (flow) | +8.02 ps | +5.24 ps |
| flow time, s | 1,378 | 1,350 |

The cell count is 8,079 at synthesis against the planned 10,000, and 9,567 after routing with taps and repair
buffers. Flops are 1,635 of them.

Signoff timed run 2 with one corner a session on its own extraction. Its sdc check asked for a 10% derate on the two
frame buffers, which have only a typical view, so that derate was added to the SDC after the run (commit da03676).
Timed with it, run 2 still meets every corner, so its layout was kept. The flow's stamp for the full variant is now
stale, and the next `make -C flow dmux VARIANT=full` rebuilds it with that SDC.

| corner | setup slack | hold slack |
|---|---|---|
| SS | +0.5 ps | +34.2 ps |
| TT | +117.9 ps | +19.9 ps |
| FF | +174.9 ps | +10.3 ps |

Clock latency at SS is 192 ps and the register skew 34.6 ps (signoff, `--only timing`,
`build/signoff-runs/dmux-full-timing-derate`).

## Reduced size

The first reduced run (`make -C flow dmux VARIANT=reduced CORES=4`, RTL of commit 9788836 with the flow of commit
2eb268e) debugged the flow. The macro placer refused the first floorplan (MPL-0006, 62 um of memory and halo in a core
of 47 um), so the core was made taller (aspect 1.2) and the halo 2 um, as in the power grid's memory grid. It then
routed in 751 s with 12.96 ps of setup slack at the slow corner (on the `m_ready` input path) and 9.84 ps of hold slack
at the fast corner, at 5,083 cells after synthesis.

The second reduced run (`make -C flow dmux VARIANT=reduced CORES=1`, commit 2930646, before the SDC gained the memory
derate) is the one handed over. It took 2,004 s on one core while run 2 used three.

| figure | reduced, run 2 |
|---|---|
| cells after synthesis (macros included) | 5,204 |
| standard cells after routing (taps included) | 6,626 |
| hold buffers inserted after the tree | 601 |
| standard cell area, um2 | 855 |
| core area, um2 (die) | 2,228 (2,438) |
| utilization, cells and macros over core | 69.9% |
| setup worst slack, slow corner (flow) | +15.4 ps |
| hold worst slack, fast corner (flow) | +7.6 ps |
| setup and hold worst slack (signoff, with the memory derate) | +10.5 ps, +12.8 ps |

Most of the reduced block is the fixed part (frame buffers, output queue, write stage), since only the staging
shrinks with LANES.

## Signoff

Each group was run on its own output folder from commit da03676 (`signoff run signoff/dmux.toml --only GROUPS --out
build/signoff-runs/dmux-...`), on run 2 and its synthesized netlist.

| groups | folder | result |
|---|---|---|
| timing, layout (SDC without the memory derate) | dmux-full-timing-layout | sdc failed on the memory derate, all else passed |
| timing (committed SDC) | dmux-full-timing-derate | all 8 passed |
| function, logic | dmux-full-function-logic | all 10 passed, frozen not applicable |
| decks | dmux-full-decks | drc and lvs passed |
| timing, layout on the reduced run (`-D variant=reduced`) | dmux-reduced-timing-layout | all 14 passed |

Notes that signoff printed and that stay open: the frame buffers' paths and power are estimates from a typical view,
the DRC deck ran on 36 of 42 windows with 11,157 markers in ten rules that stock blocks also break, LVS traced metal to
pins only (ASAP7 has no LVS deck), and antenna is not applicable on ASAP7. Four mutants survived within the bar in that run: the round-robin pointer, `committed` stuck at 1 on input 1, and two
stuck terms of one input's `s_ready`. The last three starved or never abandoned one input, which the bench did not
notice because it checked only the frames it had seen accepted. The bench now also fails when an input delivers no
frame or the senders never finish, and its flush and reset tests run longer. A second run of bench, coverage and
mutants (`build/signoff-runs/dmux-mutants-3`, the bench of the commit that follows da03676) passed with only the
round-robin survivor left, and gatesim passed again with that bench (`build/signoff-runs/dmux-gatesim-2`), since the bench checks frame order within each input but not across inputs.
Not run: lock, rebuilt, levels, goals, faults and record, which belong to the chip or need a recorded
`runs/signoff.csv`, and function and logic on the reduced run, whose RTL differs from the design description in LANES.

## Bench

`tb/dmux/run.sh` passes all 12 runs (six tests at LANES=4 and LANES=1). A seeded sweep of seeds 10 to 110 of each test
at both widths found that a bench sender could keep offering a word of a frame that a flush had ended. The model then
expected a frame that never finished, and the grant waited for it in 3 of 1,212 runs. The sender now drops the word, as
a coder in reset does. With a planted fault that made a flush drop complete frames too (the write pointer set back to
the read pointer), the flush and workload tests failed and the other four passed:

```
ERROR at 201000: input 1 word 0: got 3db06234, expected 68066371
FAIL LANES=4 test=workload,seed=6
4 passed, 2 failed
```

An earlier planted fault, which removed the discard state after a cut, was not caught. The state turned out to be
redundant with the framing rule and was removed from the RTL.
