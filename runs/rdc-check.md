# Reset-domain check of the chip top

The chip top was checked for reset-domain crossings with `tests/rdc/run.sh`
(the check of doc/chip.rst, Reset-domain check) on the RTL of 28ac02b, where
rtl/chip last changed at fdc32b1. Yosys 0.69 (read_slang) read each chip
design file's sources and defines with the partitions and `fakeram7_256x32`
as black boxes and the ASAP7 RVT typical Liberty of the installed platform
for the cells that chip.sv instantiates. Python 3.11 walked the flattened
netlist. The suite took 7.7 s on one core, about 1.3 s an arrangement.

    tests/run_all.sh rdc

with `FLOW_HOME` at the installed ORFS flow and `TMPDIR=/tmp`. It was
reported as a known miss, 3 passed and 4 failed, the four being the chip
steps that tests/known_misses.txt lists.

## Result

Every arrangement fails. Both synchronizer outputs reach the other domain
through logic, and nothing else in the top does.

| step | result | crossings | register bits, black boxes | own-domain registers or pins reached (core, coder) |
|---|---|---|---|---|
| case-bad | pass | 4, as listed in tests/cases/rdc/bad.expected | 19, 1 | 4, 2 |
| case-good | pass | 0 | 22, 1 | 4, 4 |
| case-unclocked | pass | refused: `register out_bit has a clock (clk_other) of no known domain` | | |
| chip-first | FAIL | 25 (4 from `rst_core_n`, 21 from `rst_coder_n`) | 1,755, 8 | 89, 3 |
| chip-second | FAIL | 49 (8, 41) | 2,045, 9 | 108, 5 |
| chip-reduced | FAIL | 25 (4, 21) | 931, 6 | 71, 3 |
| chip-drop | FAIL | 25, the same lines as chip-first | 1,755, 8 | 89, 3 |

`rst_core_n` clears `core_sync` asynchronously, and `core_sync[1]`
(`rst_core_sync_n`) gates `coder_in_valid` and `coder_out_ready` into every
coder's `s_valid` and `m_ready`. `rst_coder_n` clears `coder_sync`, and
`coder_sync[1]` reaches `coder_held` and, through `fire_enable`, the core-domain
registers of `u_stage_in` (`m_valid`, `taken`, `m_data`, `skid_valid`,
`skid_data`, `s_ready`) and `u_stage_out` (`m_valid`, `skid_valid`,
`skid_data`, `s_ready`) of every coder. The buffers `u_rst_coder_buf` and
`u_reset_tap` are flattened into wires, so `rst_coder_sync_n` and `coder_run`
are named `coder_sync[1]` in the paths. The lines of the first arrangement:

```
violation rst_core_n -> gen_coder[0].u_coder.m_ready [coder black-box input] path: rst_core_n > core_sync[1] > coder_out_ready[0] > gen_coder[0].u_coder.m_ready
violation rst_core_n -> gen_coder[0].u_coder.s_valid [coder black-box input] path: rst_core_n > core_sync[1] > coder_in_valid[0] > gen_coder[0].u_coder.s_valid
violation rst_core_n -> gen_coder[1].u_coder.m_ready [coder black-box input] path: rst_core_n > core_sync[1] > coder_out_ready[1] > gen_coder[1].u_coder.m_ready
violation rst_core_n -> gen_coder[1].u_coder.s_valid [coder black-box input] path: rst_core_n > core_sync[1] > coder_in_valid[1] > gen_coder[1].u_coder.s_valid
violation rst_coder_n -> coder_held [core register data] path: rst_coder_n > coder_sync[1] > coder_held
violation rst_coder_n -> gen_coder[0].u_stage_in.m_data[33:0] [core register data] path: rst_coder_n > coder_sync[1] > gen_coder[0].fire_enable > gen_coder[0].u_stage_in.m_fire > gen_coder[0].u_stage_in.out_free > gen_coder[0].u_stage_in.m_data[33:0]
violation rst_coder_n -> gen_coder[0].u_stage_in.m_valid [core register data] path: rst_coder_n > coder_sync[1] > gen_coder[0].fire_enable > gen_coder[0].u_stage_in.m_fire > gen_coder[0].u_stage_in.out_free > gen_coder[0].u_stage_in.m_valid
violation rst_coder_n -> gen_coder[0].u_stage_in.s_ready [core register data] path: rst_coder_n > coder_sync[1] > gen_coder[0].fire_enable > gen_coder[0].u_stage_in.m_fire > gen_coder[0].u_stage_in.out_free > gen_coder[0].u_stage_in.skid_next > gen_coder[0].u_stage_in.s_ready
violation rst_coder_n -> gen_coder[0].u_stage_in.skid_data[33:0] [core register data] path: rst_coder_n > coder_sync[1] > gen_coder[0].fire_enable > gen_coder[0].u_stage_in.m_fire > gen_coder[0].u_stage_in.out_free > gen_coder[0].u_stage_in.skid_data[33:0]
violation rst_coder_n -> gen_coder[0].u_stage_in.skid_valid [core register data] path: rst_coder_n > coder_sync[1] > gen_coder[0].fire_enable > gen_coder[0].u_stage_in.m_fire > gen_coder[0].u_stage_in.out_free > gen_coder[0].u_stage_in.skid_next > gen_coder[0].u_stage_in.skid_valid
violation rst_coder_n -> gen_coder[0].u_stage_in.taken [core register data] path: rst_coder_n > coder_sync[1] > gen_coder[0].fire_enable > gen_coder[0].u_stage_in.m_fire > gen_coder[0].u_stage_in.out_free > gen_coder[0].u_stage_in.taken
violation rst_coder_n -> gen_coder[0].u_stage_out.m_valid [core register data] path: rst_coder_n > coder_sync[1] > gen_coder[0].fire_enable > gen_coder[0].u_stage_out.s_fire > gen_coder[0].u_stage_out.m_valid
violation rst_coder_n -> gen_coder[0].u_stage_out.s_ready [core register data] path: rst_coder_n > coder_sync[1] > gen_coder[0].fire_enable > gen_coder[0].u_stage_out.s_fire > gen_coder[0].u_stage_out.skid_next > gen_coder[0].u_stage_out.s_ready
violation rst_coder_n -> gen_coder[0].u_stage_out.skid_data[33:0] [core register data] path: rst_coder_n > coder_sync[1] > gen_coder[0].fire_enable > gen_coder[0].u_stage_out.s_fire > gen_coder[0].u_stage_out.skid_data[33:0]
violation rst_coder_n -> gen_coder[0].u_stage_out.skid_valid [core register data] path: rst_coder_n > coder_sync[1] > gen_coder[0].fire_enable > gen_coder[0].u_stage_out.s_fire > gen_coder[0].u_stage_out.skid_next > gen_coder[0].u_stage_out.skid_valid
violation rst_coder_n -> gen_coder[1].u_stage_in.m_data[33:0] [core register data] path: rst_coder_n > coder_sync[1] > gen_coder[1].fire_enable > gen_coder[1].u_stage_in.m_fire > gen_coder[1].u_stage_in.out_free > gen_coder[1].u_stage_in.m_data[33:0]
violation rst_coder_n -> gen_coder[1].u_stage_in.m_valid [core register data] path: rst_coder_n > coder_sync[1] > gen_coder[1].fire_enable > gen_coder[1].u_stage_in.m_fire > gen_coder[1].u_stage_in.out_free > gen_coder[1].u_stage_in.m_valid
violation rst_coder_n -> gen_coder[1].u_stage_in.s_ready [core register data] path: rst_coder_n > coder_sync[1] > gen_coder[1].fire_enable > gen_coder[1].u_stage_in.m_fire > gen_coder[1].u_stage_in.out_free > gen_coder[1].u_stage_in.skid_next > gen_coder[1].u_stage_in.s_ready
violation rst_coder_n -> gen_coder[1].u_stage_in.skid_data[33:0] [core register data] path: rst_coder_n > coder_sync[1] > gen_coder[1].fire_enable > gen_coder[1].u_stage_in.m_fire > gen_coder[1].u_stage_in.out_free > gen_coder[1].u_stage_in.skid_data[33:0]
violation rst_coder_n -> gen_coder[1].u_stage_in.skid_valid [core register data] path: rst_coder_n > coder_sync[1] > gen_coder[1].fire_enable > gen_coder[1].u_stage_in.m_fire > gen_coder[1].u_stage_in.out_free > gen_coder[1].u_stage_in.skid_next > gen_coder[1].u_stage_in.skid_valid
violation rst_coder_n -> gen_coder[1].u_stage_in.taken [core register data] path: rst_coder_n > coder_sync[1] > gen_coder[1].fire_enable > gen_coder[1].u_stage_in.m_fire > gen_coder[1].u_stage_in.out_free > gen_coder[1].u_stage_in.taken
violation rst_coder_n -> gen_coder[1].u_stage_out.m_valid [core register data] path: rst_coder_n > coder_sync[1] > gen_coder[1].fire_enable > gen_coder[1].u_stage_out.s_fire > gen_coder[1].u_stage_out.m_valid
violation rst_coder_n -> gen_coder[1].u_stage_out.s_ready [core register data] path: rst_coder_n > coder_sync[1] > gen_coder[1].fire_enable > gen_coder[1].u_stage_out.s_fire > gen_coder[1].u_stage_out.skid_next > gen_coder[1].u_stage_out.s_ready
violation rst_coder_n -> gen_coder[1].u_stage_out.skid_data[33:0] [core register data] path: rst_coder_n > coder_sync[1] > gen_coder[1].fire_enable > gen_coder[1].u_stage_out.s_fire > gen_coder[1].u_stage_out.skid_data[33:0]
violation rst_coder_n -> gen_coder[1].u_stage_out.skid_valid [core register data] path: rst_coder_n > coder_sync[1] > gen_coder[1].fire_enable > gen_coder[1].u_stage_out.s_fire > gen_coder[1].u_stage_out.skid_next > gen_coder[1].u_stage_out.skid_valid
```

The second arrangement lists the same ten stage registers for each of its
four coders, `coder_held`, and `s_valid` and `m_ready` of `gen_coder[0]` to
`gen_coder[3]`. The reduced arrangement's `u_stage_in` registers are 10 bits
wide.

## Check of the check

On a scratch copy of chip.sv (not committed) in which `coder_in_valid` and
`coder_out_ready` were left ungated and `u_reset_tap` took a `clk_coder`
register of `rst_coder_sync_n` in place of the net itself, the first
arrangement gave 0 violations, so the top holds no other crossing that the
check sees. That copy is not a mend, since its core side samples the new
register without a synchronizer.

With yosys off the path, a missing Liberty file, a reset port with no domain
given or a latch in the top, rdc.py stopped with exit 2, and with
`FLOW_HOME` unset run.sh failed its `tools` step. None of them passed.

## Not checked

Logic inside the partitions is not read. Each partition input is taken as a
register of its `clk` domain, as the partition manuals state, so a partition
that passed an input through logic to a register of the other domain, or
used an input as an asynchronous reset, would go unseen. Black-box outputs
are not followed, so a partition that drove a reset-derived signal out
combinationally would go unseen too. The check is structural: a path counts
whether or not it can be sensitized, and it says nothing of clock-domain
crossings of data, which it does not check.

On the mended RTL of 64b1039 the same check passes on all four design files,
with 0 crossings (runs/chip-reset-mends.md).
