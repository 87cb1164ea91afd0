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
