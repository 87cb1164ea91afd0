# RC calibration of the bundle's rc.json

`calamansi::export` builds `rc.json` from sample wires that the flow's own
extractor measures, because the measurement reads the same extractor's SPEF.
The figures below are from `tests/tcl/run.sh` at commit 608bf4c (step export,
file `build/tcl/mini/bundle/rc_calibration.txt`).

## Method

The export starts a scratch OpenROAD session that reads only the technology
LEF and draws, in an empty 300 um block, one 100 um sample wire for each trunk
layer and width, with a neighbour on each side at the width's spacing. A
second sample on each pair of trunk layers is a 10 um run, one via and a 10 um
run on the layer above. The session then runs:

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $FLOW_HOME/platforms/asap7/rcx_patterns.rules
    write_spef calibration.spef

and the export divides each sample net's total resistance and capacitance
(coupling included) by its length. The via figure is what the two runs leave
over. The widths are the layer's default and the next entry of its
`LEF58_WIDTHTABLE`, with the wide-metal spacing of its spacing table.

## Figures

| layer | width um | spacing um | R ohm/um | C fF/um | platform setRC.tcl R, C |
|---|---|---|---|---|---|
| M4 | 0.024 | 0.024 | 18.04 | 0.246 | 20.31, 0.189 |
| M4 | 0.120 | 0.072 | 18.06 | 0.125 | |
| M5 | 0.024 | 0.024 | 19.00 | 0.250 | 19.30, 0.172 |
| M5 | 0.120 | 0.072 | 19.02 | 0.128 | |
| M6 | 0.032 | 0.032 | 11.88 | 0.267 | 11.86, 0.176 |
| M6 | 0.160 | 0.072 | 11.90 | 0.148 | |
| M7 | 0.032 | 0.032 | 12.51 | 0.267 | 12.53, 0.147 |
| M7 | 0.160 | 0.072 | 12.53 | 0.154 | |

| via | extracted R ohm | platform setRC.tcl R ohm |
|---|---|---|
| V4 | 1.23 | 11.8 |
| V5 | 1.21 | 11.8 |
| V6 | 1.08 | 8.2 |

## Findings

The extraction rules hold one resistance entry per layer (the default width),
so a wider wire extracts with the same resistance per um. Widening a trunk
wire on ASAP7 therefore buys only the lower capacitance of its wider spacing,
not lower resistance. The technology LEF has no via resistance, so the
extractor's vias are close to zero, and the residue above is the two runs'
end effects rather than a real via figure. The bundle carries the extractor's
figures, since they are what the measurement sees.

Double width is not a legal width on ASAP7: `LEF58_WIDTHTABLE` allows 0.024,
0.12, 0.216 and so on for M4 and M5, and 0.032, 0.16 and so on for M6 and M7,
and a wire wider than 0.025 um needs 0.072 um to its neighbours. On the mini top
a 27 um net to a stand-in macro's 24 nm M4 pin was routed on M2, outside its
guides, both with a 0.048 um rule and with a 0.12 um rule on M4; with default
widths and 0.072 um spacing it stayed inside its guides (check_guides,
`tests/tcl/route.tcl`).

The samples have no wiring above or below, and their neighbours are at the
rule's spacing, so the capacitance is that of a wire between two parallel
neighbours in an otherwise empty stack. It is higher than the platform's
correlated figures by 30 to 80%. Calibration against a routed chip's own trunk
nets has not been run.

## Lone sample wires

On the mini top's routed trunk every net extracted at 0.067 to 0.079 fF/um on
M4 and M5, a third of the figures above, because a trunk wire rarely runs
beside neighbours at minimum spacing. The engine's arrivals were 130 ps late
at SS with them. The export now draws each sample alone by default
(`-rc_neighbours none`) and keeps the old samples as `-rc_neighbours spacing`.
From the reduced chip's export (`make -C flow/trunk bundle ARR=reduced`):

| layer | width um | R ohm/um | C fF/um |
|---|---|---|---|
| M4 | 0.024 | 18.04 | 0.0669 |
| M5 | 0.024 | 19.00 | 0.0671 |
| M6 | 0.032 | 11.88 | 0.0953 |
| M7 | 0.032 | 12.51 | 0.0835 |

A lone wide wire extracts with the same capacitance as a default one, so on
ASAP7's rules width buys nothing for the trunk.
