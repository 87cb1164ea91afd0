# Chip mutants: the frame count, the flush end pointer and the coder memory

Signoff's mutant check on the mended RTL caught 24 of the 30 mutants of its
main draw on `trunk19` (runs/chip-first-mended.md), against 26 needed. The six
survivors were:

| mutant | change | why it survived |
|---|---|---|
| 2 | `end_ptr` of dmux input 1 computed with `write_ptr[0]` held at 0 | a coder reset excused every frame of its burst, damaged ones too |
| 6 | bit 5 of coder 1's `frames_next` at the chip top held at 0 | a coder holds at most 17 frames, so bit 5 is never set |
| 11 | bit 6 of the address of coder 1's output memory held at 0 | `backlog` came after the run, and it catches it only on some seeds |
| 13, 14, 20 | `demand`, the `DEPTH` compare and `level` of dmux inputs 2 and 3 | the first chip ties those inputs idle, and signoff leaves the proof untried |

## Changes

The top's held and cut frame counts are 5 bits wide (7f60579). The chip
manual (Resets) derives the largest number of frames a coder holds from its
queues: 8 at the input, 3 in the pipeline, 1 open, 4 closed in the output
buffer and 1 in the output register, 17 in all, and 29 for the netlist drop's
coder. These are the figures that the coder bench's `stalled_output` reaches.

The chip bench (ea64c7d) changes three tests and the rule for a coder reset:

- A coder reset may lose only frames whose first word was taken at the pins
  before the reset, and no frame may leave damaged. The dmux's flush keeps
  every frame whose end it has staged, so a damaged frame is a fault.
- `backlog_reset` sends only frames that code to an even number of words, so
  every frame end lies at an odd place of the 8-word staging, where the next
  place takes a carry.
- `backlog` sends frames of 5 lines of 32 pixels at `cfg_k` 6 or 7, at least
  35 coded words each. Coder 1's output memory then holds 161 to 199 words
  at most on seeds 1, 2, 3 and 11, where it held 41 to 162 before (45 on
  seed 11, the seed that signoff runs).
- `core_reset_cut` adds a second core reset after 100 one-word black frames
  a chain into a held output. Each coder then holds 16 frames in `func` and
  17 in `half` on the first chip, and 28 and 29 on the drop. The bench built
  by tb/chip/run.sh checks that a coder of every chain holds at least 16. It
  failed once on `fork`, whose coder 3 held 15 because the coder beside it
  on the chain filled first, and now asks this of one coder per chain.

## Mutants repeated

The design that signoff mutated for `trunk19` was built with each bench, the
way its .log.cmd files run it (`+signoff_mutant=N`, first arrangement).

| mutant | test | bench before | bench after |
|---|---|---|---|
| 2 | backlog_reset half seed 12 | pass, 43 frames matched | fail: `input 1: frame of 3 words 23fffccdf.. matches no expected frame (next has 2)` |
| 2 | coder_reset func 7, half 8 | pass | pass (no frame end staged at the flush) |
| 11 | backlog func seed 11 | pass, 28 frames matched | fail, 25 errors: `input 1: frame of 41 words 2efc00000.. matches no expected frame (next has 41)` |
| 11 | backlog, seeds 1, 2, 3 and 11, both modes | 4 of 8 fail (seeds 2 and 3) | 8 of 8 fail, 25 errors each |
| 6 | core_reset_cut func seed 9 | pass | pass (bit 5 is never set) |

On the new RTL, by hand, with the RTL's assertions removed as signoff removes
them:

| change | core_reset_cut func 9 | core_reset_cut half 9 | core_reset func 5 |
|---|---|---|---|
| `frames_next[4]` held at 0 | fail, 34 errors: `input 0: frame of 1 words 300000000.. matches no expected frame` | fail, 34 errors | pass |
| `frames_next[4]` held at 1 | fail: `0 frames out after the core reset, expected 4` | fail | fail, 12 errors |
| `end_ptr` from `write_ptr` with bit 0 at 0, both inputs | backlog_reset fails on seeds 1 to 5 and 12, in both modes (12 of 12) | | |

## Signoff

`signoff run` with signoff/chip.toml less its include of the bump sites
(which only the IR check reads), `-D arrangement=first -D run=mutants -j 2
--only design,bench,coverage,mutants`, at ea64c7d:

| figure | `trunk19` | this run |
|---|---|---|
| main draw caught | 24 of 30 (80%) | 27 of 30 (90%) |
| control logic caught | 16 of 20 | 16 of 20 |
| line coverage | 99.22% | 99.22% |
| branch coverage | 98.82% | 99.21% |
| RTL simulation (`rtl_simulation_s`) | 0.083 s | 0.154 s |
| mutant check | 1,538 s | 814 s on 2 cores |

Mutants 2 and 11 are caught by `backlog_reset` (half, seed 12) and `backlog`
(func, seed 11). The frame count's expression changed with its width, so the
draw no longer takes it, and a tile mutant (`line[0]` in the tile's `flush`,
caught by `frames`) takes its place. The check's only failing item was the
pending row for this check, which is removed. The control draw's survivors
are unchanged (91, 101, 102, 109).

## Unused dmux inputs

Mutants 13, 14 and 20 change only `s_ready` of dmux inputs 2 and 3, whose
`s_valid` and `s_flush` the first chip ties low and whose `s_ready` it leaves
unconnected. Signoff's model of where a mutant's difference goes was 40,005,344
bytes, over its 40,000,000-byte limit (40,007,205 on `trunk19`), so it gave
"survivors were not tried for differences that no output uses: the design is
too large". Its own equivalence proof has a fixed 20 s of CPU per mutant and
ends undecided on the whole chip. `mutants.keep` would keep every input of the
dmux unmutated, inputs 0 and 1 too, so it is not used.

tests/mutants/run.sh proves each of the three equal to the unchanged input
with `s_valid` and `s_flush` tied low, from a start of zeros, every output of
the input compared, `s_ready` included (Yosys `sat -tempinduct`, induction at
22 or 23 steps). The same proof with `s_valid` free finds the `level` mutant
at step 10. Suite time 9 s.

## Netlist drop

The same check on designs/chip-drop.json (signoff/chip-drop.toml less its
bump sites, `-D run=mutants`, same flags) passed: 26 of 30 caught (86.7%) and
control logic 18 of 20, where `eco1` had 24 of 30. Three survivors are the
same three mutants of dmux inputs 2 and 3 (the drop keeps rtl/dmux/dmux_input.sv),
untried at 40,397,305 bytes. The fourth, `'slot == QW'(i)'` held at 1 in the
head queue of coder 0's output buffer (rtl/drop/coder/coder_buffer.sv:72), was
not looked into.

## Other checks

`tb/chip/run.sh first reduced chain fork second drop` with `SEEDS="1 2 3 4"`:
384 of 384 passed, no frame damaged by a reset in any run. `tests/rdc/run.sh`
on the 5-bit count: 7 of 7. The whole signoff of a layout was not run here.
