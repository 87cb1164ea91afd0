# calamansi-cts

calamansi-cts builds the top-level clock trunk of a chip made of hardened
partitions on ASAP7. A Tcl package inside OpenROAD exports the placed top as a
bundle, the Rust engine `calamansi-cts` builds a bounded-skew trunk from it at
the slow and fast corners in every clock mode, and the Tcl package replays the
engine's change list into the database before top-level routing. The
specification is in doc/spec.rst, the test chip in doc/chip.rst and the design
review in doc/design_review.rst.

## Test

    make test

runs the engine's unit tests, the partitions' and the chip's smoke benches,
the Tcl package's tests, the reduced chip end to end and the planted faults.
CI calls it through `.ci/run`, which installs what it needs.

`make full` rebuilds every full-size result from committed files (several
hours).

## Status

Nothing is measured yet. Every bar of the specification is open.

## Known issues

| item | status | reason |
|---|---|---|
| every bar on the first and second chip | open | not built yet |
