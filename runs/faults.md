# Planted faults

tests/faults/draw.py draws a line of a group's files and an operator from the
fixed list in tests/faults/operators.py, and appends the row to
tests/faults/table.tsv before the row is ever run. tests/faults/run.sh plants
each row in a copy of the checkout, finding the line by its text, and runs the
row's check, which must fail.

## First run

`tests/faults/run.sh` at commit bb93df5, with seed 20261221 for every group.

| row | fault | check | result |
|---|---|---|---|
| F01 | line deleted in apply's `resize` check (`set master [core_master ...]`) | tests/tcl/run.sh | not caught: 15 passed, 0 failed |
| F02 | `create_clock` deleted from flow/chip/func.sdc | tests/constraints/run.sh | caught |
| F03 | a sink's level assignment deleted in engine/src/build.rs | cargo test | caught |

F01 showed that no Tcl test applied a `resize` line. The test `resize` now
resizes a placed trunk buffer of the mini top and checks its master and the
placement. With F01 planted it stops with `can't read "master": no such
variable`, so the row is caught from that commit on.

## Second run

`tests/faults/run.sh` at commit 8e6c4f9 of the engine, after the `resize`
test was added.

| row | result |
|---|---|
| F01 | caught by the `resize` test |
| F02 | caught |
| F03 | not caught |

F03 deletes `grower.builder.trunk.nodes[sink_node[s]].level = level;` in
engine/src/build.rs. The first run read it as caught only because the
two-mode test failed on a clean copy as well. The line records the level of a
clock-logic input's node, which the build's own items carry separately, so
the deletion changes only the level written to `tree.json`, and no test reads
the tree file's levels. It is not equivalent, because the tree file differs.
The runner now checks each row's check on a clean copy first, and F03 stays a
listed miss until a test of the tree file's levels exists.

## Third run

`tests/faults/run.sh` at commit 1d4d0ff, after the engine tests gained
`tree_levels.rs` (stage counts of every port path from the tree file's
structure, its levels and the report, and the level of every trunk-fed
clock-logic input):

| row | result |
|---|---|
| F01 | caught by `tests/tcl/run.sh` |
| F02 | caught by `tests/constraints/run.sh` |
| F03 | caught by the engine tests (planted at build.rs line 672, where the line now stands) |

Each check passed on a clean copy first. The `faults` suite is no longer a
known miss.
