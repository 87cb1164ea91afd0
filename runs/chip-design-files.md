# Chip design files for each arrangement

Signoff of the second chip's `trunk2` failed rtl, gatesim, power, IR drop and
routing's activity run because signoff/chip.toml named one design file,
designs/chip.json, whose RTL and bench stood at the first arrangement
(runs/chip-second.md). The parameters of `chip` and `chip_tb` now default to
the macros `CHIP_TILES`, `CHIP_CODERS` and `CHIP_LANES`, which fall back to
the first arrangement when they are not defined. Each arrangement has its own
design file, and the configuration takes `designs/chip-$arrangement.json`.
designs/chip.json was renamed to designs/chip-first.json without a change.

| file | change |
|---|---|
| rtl/chip/chip.sv, tb/chip/chip_tb.sv | parameter defaults from the three macros, 4, 2 and 4 when undefined |
| designs/chip-first.json | designs/chip.json, renamed |
| designs/chip-second.json | `defines` 3, 4, 4 for the design and the same for its bench |
| designs/chip-reduced.json | `defines` 4, 2, 1, for the cross-check's timing run on the reduced chip |
| signoff/chip.toml | `design = "designs/chip-$arrangement.json"` |
| flow/chip/Makefile | `make -C flow/chip sources`, the design and bench checks alone |

## Design and bench checks

signoff/chip.toml includes the bump sites that flow/chip/bumps.tcl writes
from the placed database, so signoff refuses to load it before the chip is
placed:

    signoff run signoff/chip.toml -D arrangement=first --only design,bench --out build/signoff/first-src
    SIGNOFF ERROR: build/chip/first/bumps.toml: [Errno 2] No such file or directory

The design and bench checks read neither the bump sites nor any [files]
entry, so they were run on a copy of the configuration without that include
(what `make -C flow/chip sources` does), with signoff 1.6d on two cores:

    sed 's#, "build/chip/$arrangement/bumps.toml"##' signoff/chip.toml >build/signoff/chip-sources.toml
    signoff run build/signoff/chip-sources.toml -D arrangement=A --only design,bench -j 2 --out build/signoff/A-src

| arrangement | design | bench | frames, `+test=frames +mode=func +seed=1` | verdict |
|---|---|---|---|---|
| first | 14 of 14 | 11 of 11 (8 runs) | 40 matched, 2,405 cycles | PARTIAL, 2 passed |
| second | 14 of 14 | 11 of 11 (8 runs) | 80 matched, 2,946 cycles | PARTIAL, 2 passed |
| reduced | 14 of 14 | 11 of 11 (8 runs) | 40 matched, 2,335 cycles | PARTIAL, 2 passed |

The second arrangement's bench was built with `-DCHIP_TILES=3
-DCHIP_CODERS=4 -DCHIP_LANES=4` and drove four coders. The design check
found no override of the design's parameters in the bench and no place where
one tool reads other code than another. Once the reduced chip had been
placed (`make -C flow/chip place ARR=reduced CORES=2`, 7 min 22 s), the
unmodified signoff/chip.toml ran with `-D arrangement=reduced --only
design,bench` with the same result. `make -C flow/chip sources ARR=second`
passed, and with `ARR=bogus` it failed on `there is no file
designs/chip-bogus.json`.

The project's own benches passed: `tb/chip/run.sh first second` 32 passed,
0 failed, and `tb/chip/run.sh` (reduced and fork) 32 passed, 0 failed.

## Synthesis

The stock flow's synthesis step (`synth` of the ORFS Makefile with
flow/chip/config.mk and the arguments that `place` passes) was run on
chip.sv of commit c4aaf36 and on chip.sv of this record, each into its own
work folder, at the reduced arrangement:

    make -j1 -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/chip/config.mk WORK_HOME=build/synth-cmp/W \
      FLOW_VARIANT=reduced ARR=reduced VIEWS=build/views NUM_CORES=2 synth

| result | before | after |
|---|---|---|
| 1_synth.odb, sha1 | 62a3b5d76aa2 | 62a3b5d76aa2 |
| 1_synth.sdc, 1_2_yosys.sdc | identical | identical |
| 1_2_yosys.v | 31,975 lines | 31,975 lines, 154 differ |

Every differing line of 1_2_yosys.v is a `src` attribute into chip.sv whose
line number is 11 higher, the lines that the macro defaults add above the
module. With those numbers moved back the two netlists are identical. The
netlist that `make -C flow/chip place ARR=reduced` wrote differs from the
`after` one only in its `src` paths, which count from flow/chip.

The first arrangement was not run through the stock synthesis. Its step
reads the full partitions' views, and building the full partitions takes
hours. The reduced partitions and their views took about 95 minutes on two
cores, and each synthesis about 45 s. In their place the chip top was
synthesised with plain Yosys (read_slang with the partitions and the memory
as black boxes, `synth`, `write_verilog -noattr`), old chip.sv with `-G`
parameters against new chip.sv with `-D` macros:

| arrangement | old chip.sv | new chip.sv | netlists |
|---|---|---|---|
| first | defaults | defaults | identical (4 tiles, 2 coders, `pix_data` 64 bits) |
| second | `-G TILES=3 CODERS=4 LANES=4` | `-D CHIP_TILES=3 ...` | identical (3 tiles, 4 coders, 96 bits) |
| reduced | `-G TILES=4 CODERS=2 LANES=1` | `-D CHIP_TILES=4 ...` | identical (4 tiles, 2 coders, 16 bits) |

## Not run

- The whole signoff of `trunk2` with designs/chip-second.json, so rtl,
  gatesim, power, IR drop and routing on the second chip are not yet shown
  to pass. No routed second chip was at hand.
- The stock synthesis at the first and second arrangements.
- The cross-check's timing run on the reduced chip, which needs a routed
  run. Its copy of the configuration passed signoff's design check with
  `-D arrangement=reduced`.
