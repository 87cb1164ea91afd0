# Engine on the first chip

The first chip's bundle is the export of its frozen placement
(`make -C flow/trunk bundle ARR=first`, folder `build/chip/first/bundle`):
seven partition ports, the clock mux and the divider, and 1750 top-level
registers on a die of 368.7 by 223.6 um. This record holds the engine's own
build figures. The routed and measured trunks, with the engine's error
against the timer per port, are in runs/trunk-first.md.

    calamansi-cts build --bundle build/chip/first/bundle --out OUT

## Figures

Skews are the engine's own, the larger of the two derate views. Register
errors are arrival minus the common target at the slow corner, late view.

| commit | run time | attempts | skew func SS / FF | skew half SS / FF | registers SS | trunk / leaf C at SS | exit |
|---|---|---|---|---|---|---|---|
| b2e3792 | 45.6 s | 2 | 3.39 / 5.98 ps | 7.47 / 7.45 ps | -155.8 to +37.8 ps | 383.5 / 992.8 fF | 0 |
| d5fe157 | 21.5 s | 1 | 5.94 / 7.13 ps | 7.10 / 7.25 ps | -30.2 to +41.8 ps | 173.5 / 1201.8 fF | 0 |
| 59c4ed1 | 30.2 s | 1 | 6.48 / 7.05 ps | 7.04 / 7.25 ps | up to 41.3 ps | 166.6 / 1201.1 fF | 0 |
| 8e6c4f9 | 24.4 s | 1 | 6.48 / 7.05 ps | 7.04 / 7.25 ps | up to 41.3 ps | 166.6 / 1201.1 fF | 0 |
| 86bb6b2 | 12.2 s | 1 | 7.15 / 7.22 ps | 7.15 / 7.22 ps | up to 29.5 ps | 206.1 / 1318.4 fF | 0 |

At d5fe157 the first attempt (8 stages, mux legs private) met every check,
with common targets of 606.3 ps at SS and 332.0 ps at FF. The tree adds 147
cells and 153 nets. The register figures at FF are -27.2 to +4.4 ps. The
capacitance figures are the engine's model, and the trunk and leaf split at
b2e3792 still counted the register tree's nets as trunk, which d5fe157 no
longer does. The bar of 10 minutes holds with a wide margin.

    attempt with 8 stages: met, mux legs private (worst spread 7.25 ps)
    pass register slew at typical     every leaf within 60 ps
    pass stage count                  func: [8] half: [8]
    pass engine skew                  every scenario within 9.00 ps

At 86bb6b2 (run `trunk6`) the build meets every check, the net slew of the
register tree's feed included, which at 8e6c4f9 read 150.2 ps against the
limit with margin and made the build exit 1.
