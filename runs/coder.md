# Coder partition runs

All runs below used `rtl/coder` and `flow/coder` as of commit 5a1a455, with
`flow/common/partition_pdn.tcl` unchanged, on ASAP7. The full run and the
second reduced run ran side by side, with CORES=3 and CORES=1, so together
they used four cores. Times are the sums of the ORFS step times.

| run | command | cells after synthesis | instances after routing | hold buffers | area (cells + memories) | utilization | run time |
|---|---|---|---|---|---|---|---|
| full | `make -C flow coder VARIANT=full CORES=3` | 8,484 | 9,217 | 519 | 1,147.7 + 702.2 um2 | 67.4% of 2,746.5 um2 | 26.9 min |
| reduced | `make -C flow coder VARIANT=reduced CORES=1` | 3,494 | 4,155 | 321 | 524.2 + 702.2 um2 | 67.7% of 1,810.5 um2 | 24.2 min |

Both counts include the two memories. The full block has 8,484 cells against
the plan's estimate of about 12,000. Nothing was added or removed to meet the
estimate. The 519 buffers of hold repair after the clock tree are most of the
growth from synthesis to routing. Where they sit was not counted, but the
memory inputs need 50 ps of hold, more than any flop.

## Slack after routing

The ORFS final report of the full run gives a worst setup slack of +5.43 ps
(slow corner) and a worst hold slack of +13.79 ps (fast corner). The reduced
run gives +25.05 ps and +14.24 ps. Signoff, with its own extraction and one
corner per session, timed the full block at:

| corner | setup slack | hold slack |
|---|---|---|
| SS | +5.4 ps | +51.9 ps |
| TT | +117.2 ps | +37.0 ps |
| FF | +169.3 ps | +19.1 ps |

Its clock figures are a latency of 146 ps, a skew of 14.6 ps at the registers
and a clock slew of 21.7 ps at typical.

## Period

The full run was started at 750 ps. After routing, per path group, in one
OpenROAD session with the final SPEF loaded for each corner:

    PATH slow  reg2reg  max  slack     5.43  filled[0]$_SDFF_PN0_/Q -> accumulator[38]$_SDFF_PN0_/D
    PATH slow  in2reg   max  slack    17.22  m_ready -> _15119_/D
    PATH slow  reg2out  max  slack   222.27  m_last$_SDFFE_PN0P_/Q -> m_last
    PATH fast  reg2reg  min  slack    19.13  output_buffer.queued[1]$_SDFF_PN0_/Q -> output_buffer.memory/ce_in

The limit is inside the block, in the packer's insertion shift (the fill
count selects the shift of up to 132 bits), and the `m_ready` boundary path is
next at +17 ps. The run neither missed by a lot nor had a lot of slack, so the
period was kept at 750 ps and no second full run was made.

## Fix found on the first reduced run

A first reduced run, made before commit 5a1a455, had the output memory's
address selected by its write decision, which comes from the packer. At
global route its worst path ran from the buffer's queue count through the
packer's emit decision and four hold buffers into `addr_in[5]` of the output
memory. The output buffer now gives reads priority, so its address is selected
by a registered condition and the packer waits while a read is due.

| reduced run | worst setup at global route | worst setup after routing | worst hold after routing |
|---|---|---|---|
| before (write decision selects the address) | +0.32 ps, into `output_buffer.memory/addr_in[5]` | +20.13 ps | +11.81 ps |
| after (commit 5a1a455) | +11.78 ps | +25.05 ps | +14.24 ps |

## Signoff

Signoff was run on the full block with `--only` in four groups, each with its
own folder under `build/signoff-runs/`:

| run | checks | result |
|---|---|---|
| coder-full-timing | timing, layout, size, structure, crossings | all passed except `sdc`, antenna N/A |
| coder-full-timing2 | timing | all passed |
| coder-full-function | design, bench, coverage, mutants, gatesim, equiv, rtl | all passed |
| coder-full-decks | drc, lvs | all passed |
| coder-reduced-timing (`-D variant=reduced`) | timing, layout | all passed except power and ir |

The first timing run failed `sdc:derate/func`. The memories have only a
typical timing view and must be derated by 10%, not the 5% of the other
cells. Commit 96541c0 adds that derate to the SDC. The layout was made with
the earlier SDC. Signoff timed the same layout again with the corrected SDC
(coder-full-timing2) and the slack did not change, because no path that
touches a memory is critical. A new `make -C flow coder` rebuilds the block,
since its SDC has changed.

The mutant run caught the required share. Survivor 23 inverts bit 3 of the
constant in `in_level <= 9'd253`, which only changes how early `s_ready`
drops when the input memory fills. Not run: lock (no locked files exist),
frozen (no ECO), rebuilt, levels, goals, faults and record, which belong to
the chip level or to later runs. DRC left 10,826 markers in 11 rules that
signoff does not judge because stock blocks break them too. LVS traced metal
to cell pins only, since ASAP7 has no LVS deck, and took the memories as
their LEF pins.

On the reduced block signoff timed setup at +24.8 ps (SS) and hold at
+17.2 ps (FF). Its power and ir checks failed because their workload is the
bench, which drives the chip's four lanes and so mismatches on the one-lane
netlist (`ERROR 17: word ffff2c7a ..., expected ffff2c54`). The function and
decks checks were not run on the reduced block.

## Testbench

`tb/coder/run.sh` (Verilator, LANES=4 and LANES=1) ends with
`14 passed, 0 failed`, also with SEED=2, 3 and 4. With the escape threshold
planted at 15 instead of 16 in `coder.sv`, the LANES=4 run ended with
`2 passed, 5 failed` and exit status 1. The bug was then removed.
