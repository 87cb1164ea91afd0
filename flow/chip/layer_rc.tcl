# M4 to M7 at the extractor's figures
# The platform's correlation puts twice this capacitance on M4 and M5, and
# global-route estimates then placed the stock tree's registers 89 ps and the
# trunk's 209 ps later at SS than extraction did. These are the first chip's
# rc.json figures (a lone wire extracted with the platform's rules, its
# capacitance scaled by 1.3 for routed neighbours), which bring both within
# about 10 ps (runs/trunk-first.md).
set_layer_rc -layer M4 -resistance 0.0180408 -capacitance 0.0869725
set_layer_rc -layer M5 -resistance 0.0189980 -capacitance 0.0871762
set_layer_rc -layer M6 -resistance 0.0118833 -capacitance 0.123887
set_layer_rc -layer M7 -resistance 0.0125135 -capacitance 0.108527
