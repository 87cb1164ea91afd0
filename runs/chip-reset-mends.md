# Test chip: frames cut by a core reset, idle chains and reset crossings

The mends of 64b1039, with the bench matcher of 3b733b0, were judged by the
three checks that failed on the previous RTL (runs/chip-bench-faults.md,
runs/rdc-check.md, and the coder bench below). The layout runs of the mended
partitions and chip are recorded in runs/chip-first-mended.md.

## What changed

| fault | cause | mend |
|---|---|---|
| a core reset alone sends the head of a cut frame as a whole frame | the coder keeps its open frame through the core reset, and the closing word of a frame none of whose words has left carries `first` | the top counts the frames that each coder holds (a `sof` taken by the coder adds one, a `last` taken from it removes one, a coder reset clears the count); at a core reset it keeps that count and clears `first` on that many frames as they leave the coder, so the dmux drops them as words outside a frame |
| a chain that pauses between frames stops the other chains | the coder sends a frame's full words before the frame is closed, and the dmux keeps its grant until the end word | the coder (both versions) holds a frame's words in its output buffer until the frame's last word is written, or until the open frame alone fills the output memory, since the dmux keeps only a frame's first 256 words |
| `rst_core_n` reaches the coders through logic | `s_valid` and `m_ready` of every coder were gated by the core synchronizer's output | the gates are removed; the coder-facing stages take reset and clear only on edges where they may move, so in half mode nothing the coder samples changes on its own edge |
| `rst_coder_n` reaches the core side through logic | the fire enables and `coder_held` were taken from the coder synchronizer's output, which falls at once | the coder reset is taken one coder edge later from `coder_up`, a register clocked by `clk_coder` with no reset; the coders, the fire enables and `coder_held` see only that register, a timed path |

The dmux and the tile are unchanged.

## Results

| check | previous RTL (28ac02b) | mended RTL |
|---|---|---|
| `tb/chip/run.sh reduced chain fork first second drop`, seeds 1 and 2 | `core_reset_cut` 0 of 24 and `idle_chain` 0 of 24 pass | 144 of 144 pass (64b1039 and the bench of b1ab8ef) |
| `SEEDS="1 2 3 4 5 6 7" tb/chip/run.sh fork second` | `coder_reset` failed at seed 4 (fork) and 6 (second) | 168 of 168 pass with the matcher of 3b733b0 |
| `tests/rdc/run.sh` | 25 crossings on the first, reduced and drop design files, 49 on the second | 0 crossings on all four, and the three cases pass |
| `tb/coder/run.sh` | with the new early-word check, 78 words of open frames left early and 16 of 18 first-version scenarios failed | 36 of 36 scenarios pass (18 a version, `LANES` 4 and 1), `long_open_frame` included |

The failures of `coder_reset` at seeds 4 and 6 came from the bench. A black
frame lost to the coder reset coded to the same words as the first frame
after it, and the matcher took the earlier, optional frame and then counted
the required ones as damaged. It failed the same way on the previous RTL. The
matcher now keeps every place in the expected frames that the received frames
can have reached.

`stalled_output` still counts 15 and 27 one-word frames at `LANES=4` with
seed 1, as before the mend. Its count depends on the pixels (14 to 17 over
the seeds tried), so other seeds can fail it.

## Not covered

A frame cut by a coder reset has no directed test, only the random
`coder_reset` test. The reset-domain check reads the partitions as black
boxes. The benches run in Verilator, two-state, so they do not show the
metastability that the crossings could cause, only the protocol.
