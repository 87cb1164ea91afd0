# User guide followed from a clean clone

doc/user_guide.rst was followed on the reduced chip from a fresh `git clone`
of commit c3c317d into a scratch folder outside the work tree, one step at a
time, as a new user would. Every step ran under an empty environment:

    env -i HOME=EMPTY PATH=SYSTEM_FOLDERS:RUSTUP_PROXIES RUSTUP_HOME=... \
      CARGO_HOME=build/cargo-home FLOW_HOME=$FLOW_HOME TERM=xterm TMPDIR=SYSTEM_TEMP

with HOME an empty folder. Debian's cargo 1.85.1 came first in PATH and built
the engine. The rustup proxy, tried alone with the same empty HOME, stopped
with `rustup could not choose a version of cargo to run` until RUSTUP_HOME
named the toolchain's folder, which the guide now says. After the run, HOME
held Yosys's command history only.

The three reduced partitions and their views were copied from the build
folder of another checkout, as the guide allows, and `make -C flow
partitions` found all three stamps current. The placement was not copied,
since the other checkout's reduced placement had no stamp. Every routed step
ran with `CORES=4` while other work shared the machine (34 to 45 GB of
memory free).

## Steps

| step | command | wall time (s) | outcome |
|---|---|---|---|
| engine | `make -C flow/trunk engine` | 22 | built, crates fetched into `build/cargo-home` |
| partitions | `make -C flow partitions VARIANT=reduced CORES=4` | 1 | three stamps current |
| views | `make -C flow views VARIANT=reduced` | 26 | tile and coder current; the dmux's Liberty and latency stages redone, because the copied views had no stamps for them, with the same `latency.json` |
| placement | `make -C flow/chip place ARR=reduced CORES=4` | 151 | `3_place.odb` |
| export | `make -C flow/trunk bundle ARR=reduced` | 14 | bundle written |
| bundle check | `calamansi-cts check --bundle build/chip/reduced/bundle` | 0 | 7 partitions, 7 ports, 6 clock-logic inputs, 1,174 registers |
| build to measure | `make -C flow/trunk trunk ARR=reduced RUN=trunk CORES=4` | 431 | engine 7.36 s, every build check met; routed with 0 DRC violations |
| guide check | `make -C flow/trunk check-trunk ARR=reduced RUN=trunk` | 6 | failed: 11 of 113 trunk and leaf nets leave their guides, no length miss, both held nets held |
| refinement round | `make -C flow/trunk refine ARR=reduced RUN=trunk ROUND=1 CORES=4` | 599 | no change (17.41 ps measured, within 0.90 B = 20.25 ps), replayed and routed again |
| its guide check | `make -C flow/trunk check-refine ARR=reduced RUN=trunk ROUND=1` | 7 | failed: 11 nets, as above |
| stock baseline | `make -C flow/chip baseline ARR=reduced RUN=base CORES=4` | 1,201 | routed with 0 DRC violations |
| its measurement | `make -C flow/trunk measure-base ARR=reduced BASE=base` | 22 | |
| bars | `python3 tests/e2e/compare.py .../base/measure/measure.json .../trunk-r1/measure/measure.json --noise-ps 0` | 0 | 22 of 29 bars met |
| baseline rerun | `make -C flow/chip baseline ARR=reduced RUN=base2 CORES=4` | 1,026 | routed with 0 DRC violations |
| its measurement | `make -C flow/trunk measure-base ARR=reduced BASE=base2` | 22 | every scenario's figures equal to `base`'s |
| bars with the rerun | `python3 tests/e2e/compare.py ... --rerun .../base2/measure/measure.json` | 0 | 22 of 29 bars met, rerun noise 0.0 ps |

## Figures

From `measure.txt` of each run (skew is the larger of the two derate views):

| scenario | skew, trunk / round 1 / stock (ps) | stages, round 1 / stock | setup WNS, round 1 / stock (ps) | hold WNS, round 1 / stock (ps) |
|---|---|---|---|---|
| func/slow | 7.7 / 7.6 / 81.0 | 7 / 5, 6, 8, 9 | 4.9 / 13.3 | -5.1 / +10.7 |
| func/fast | 16.8 / 16.7 / 44.3 | 7 / 5, 6, 8, 9 | 162.0 / 175.5 | -16.2 / +6.6 |
| half/slow | 17.4 / 18.0 / 460.5 | 7 / 6, 8, 9, 17 | 4.9 / -243.3 | -5.1 / -100.4 |
| half/fast | 14.2 / 14.3 / 245.5 | 7 / 6, 8, 9, 17 | 162.0 / 175.5 | -16.6 / -92.9 |

Trunk capacitance at SS was 181.3 fF in round 1 against 267.7 fF for the
stock tree's trunk nets (32.3% less), and leaf nets 996.5 against 1246.3 fF.
Neither tree had a trunk max-transition or max-capacitance violation or a
router DRC violation. The seven missed bars are setup WNS in func at both
corners and in half at FF, and func hold WNS and TNS at both corners, as in
the CI rehearsals of runs/ci-time.md (22 of 29 there too):

    setup_wns func slow   MISSED  4.9 ps (stock 13.3, noise 0.0)
    hold_wns func fast    MISSED  -16.2 ps (stock 6.6, noise 0.0)
    bars: 22 passed, 7 failed

The engine's own skew was 7.38 ps at most at SS and 7.49 ps at FF against
its 9.00 ps target, with 111 buffers and a modelled trunk of 171.6 fF at SS.
Measured, the trunk nets came to 180.6 fF. `flow/trunk/port_errors.py` puts
the engine's port arrivals 33.6 to 57.5 ps early at SS (spread 23.9 ps in
half) and 11.3 to 24.5 ps early at FF. The round that changed nothing moved
the skew by up to 0.6 ps, which is the noise of repairing and routing the
same trunk a second time.

In both guide checks ten of the eleven nets leave their guides at one to
three sample points, first on M2 to M6, and `ctr_net_2221` at 35 points from
M7, though its routed length is within 0.9% of the engine's:

    trunk net ctr_net_2221 leaves its guides at 35 sample points, first on M7 at (174416 52905)
    trunk net ctr_leafnet_975 leaves its guides at 2 sample points, first on M3 at (156753 95776)

The README lists the reduced chip's guide checks as a known miss. The cause
of the long miss on `ctr_net_2221` was not looked into here.

## Found and changed

| found | change |
|---|---|
| `calamansi-cts build` on a copy of the bundle with `u_tile2` moved against `u_tile0` built a trunk and met every check, though partitions must not abut | d6c465c: the bundle load stops with `partitions u_tile0 and u_tile2 abut or overlap`; a unit test moves the sample's partitions together and sees it |
| the export's checks of master clocks, periods and roots raised their message without the command's name, which doc/tcl.rst promises | 5dba91c: they fail as `calamansi::export: ...`; `tests/tcl/run.sh` adds a second master clock to the mini top's func SDC and sees the export refuse it (21 passed) |
| `--threads` is read and checked but not used | the guide says so; not changed |
| a refinement round that changes nothing is still replayed through repair and routing (599 s here) | the guide says so; not changed |
| a rustup toolchain under an empty HOME needs RUSTUP_HOME (seen), and `.ci/run` sets TERM and a short TMPDIR for Yosys's ABC (not tried without) | the guide says so |
| `compare.py BASE TRUNK`, as the guide first gave it, stopped with `compare.py: give --rerun or --noise-ps` | the guide gives `--rerun` with the second baseline's make targets, or `--noise-ps`, and lists the message |
| `compare.py` exited 1 on a file it could not read, the same as a missed bar, where its usage says 2 | 90c80b1: it exits 2 (checked on a missing file, a file of another format and a missing noise figure) |
| the guide's copy of another checkout's partitions lacked `mkdir -p build/flow build/views`, without which `cp` stops in a fresh clone (`cannot create regular file 'build/flow/'`, checked apart); this run had made the folders first | the guide makes them |

The steps took 3,528 s of wall time in all, 2,227 s of it in the two stock
runs.

## Not run

The partitions were not hardened from scratch, the first and second chips
were not run, and `eco` was not run, because the guide marks it as not run on
a chip. The steps ran one after another, never side by side as `make test`
runs them, so their times are not a CI time.
