# Chip bench: a frame cut by a core reset, and an idle chain

The chip bench gained two directed tests, `core_reset_cut` and `idle_chain`
(test chip manual, Verification), at b1ab8ef. They were run on the chip RTL
as it stands at that commit, unchanged since 28ac02b, with Verilator 5.046,
seeds 1 and 2, both modes:

    tb/chip/run.sh
    tb/chip/run.sh first
    tb/chip/run.sh second drop

Both tests fail on every arrangement in `func` and in `half`, and the four
older tests still pass.

| arrangement | core_reset_cut | idle_chain | frames, stalls, core_reset, coder_reset | suite time |
|---|---|---|---|---|
| reduced, chain, fork | 0 of 12 | 0 of 12 | 48 of 48 | 91 s |
| first | 0 of 4 | 0 of 4 | 16 of 16 | 37 s |
| second, drop | 0 of 8 | 0 of 8 | 32 of 32 | 69 s |

A build takes most of each suite's time. One run of either new test takes
0.004 to 0.031 s of wall time (about 1,200 to 5,000 simulated cycles).

## core_reset_cut

After the core reset each dmux input first sends a one-word frame, the word
0x00000000 with `out_first` and `out_last` set (printed as `{first, last,
data}`), and then the two frames that were sent after the release. The
statistics log counts the extra frames. First arrangement, `func`, seed 1:

    ERROR 567: input 0: frame of 1 words 300000000.. matches no expected frame (next has 13)
    ERROR 569: input 1: frame of 1 words 300000000.. matches no expected frame (next has 49)
    ERROR 1320: 6 frames out after the core reset, expected 4
    ERROR 1320: stat_count 6 after the core reset, expected 4

The fork and the second arrangement give the same word on all four inputs
and 12 frames against 8. The coder keeps its open frame through a reset of
the core domain alone, the first `sof` after the release closes it, and since
none of its words has left, the closing word carries `first`. The dmux has
been reset and stores that word as a whole frame.

In the second arrangement a cut frame of 4 lines of 4 words passed on this
RTL. Its 3 lines past the single tile code to 48 bits, so its first coded word
had left the coder before the reset and the dmux dropped the closing word as
outside a frame. The test therefore sends a 2-word-wide frame there, 24 bits.

## idle_chain

No closed frame of a busy chain leaves while chain 0 idles, in any
arrangement. Once every chain is sent a closing frame, every frame leaves and
matches the model. First arrangement and fork, `half`, seed 1:

    ERROR 3388: input 1: 0 of 5 closed frames out within 3000 cycles
    ERROR 3372: input 1: 0 of 5 closed frames out within 3000 cycles
    ERROR 3372: input 2: 0 of 5 closed frames out within 3000 cycles

Coded words of chain 0's open frame reach dmux input 0 (and input 3 in the
fork and the second arrangement), which is granted on its first staged word
and keeps the grant and the fill buffer until the frame's end word, and that
word exists only once chain 0 is sent another frame.

## Tests against behavioural stand-ins

To show that both tests can pass, a copy of the chip top outside the
repository was given two behavioural stand-ins, neither of them a proposed
mend: the coders reset by either reset, and an unbounded frame store between
each coder's output stage and its dmux stage that passes a frame on only once
its last word is in. With them both tests passed on first, second, reduced,
chain and fork, `func` and `half`, seeds 1 to 4 (80 runs), and the closed
frames of `idle_chain` left 146 to 474 cycles after the busy chains' first
word, against the bound of 3,000.

## Not run

No mended RTL exists yet, so the tests have not passed on the chip RTL. Until
they do, the tb-chip suite fails. The frames that a coder reset cuts are not
covered by a directed test.

On the mended RTL of 64b1039 both tests pass on every arrangement in both
modes (runs/chip-reset-mends.md).
