# Wire calibration of the engine against routed trunks

The engine's model put every port of `trunk12` about 28 ps early at SS and
the top's registers 13 ps earlier still, and it gave the memory's leaf net
42 ps of typical slew where signoff read 62.8 ps. `flow/trunk/rc_ratio.py`
compares each routed trunk net's extracted resistance and capacitance (the
run's `slow.spef`) with what the engine gave the same net's wire in its tree.
Nets under 20 um are left out.

## Routed nets against the model

Medians over each run's nets, extracted over modelled, with the factors of
the export at that time (1.52, 1.31, 1.03 and 1.08 on the capacitance of M4
to M7):

| run | chip | trunk nets | R | C | leaf nets | R | C |
|---|---|---|---|---|---|---|---|
| `trunk10` | first | 20 | 1.220 | 1.160 | 79 | 4.834 | 1.284 |
| `trunk12` | first | 20 | 1.220 | 1.164 | 79 | 4.803 | 1.269 |
| `trunk13` | first | 22 | 1.229 | 1.160 | 79 | 4.778 | 1.280 |
| `trunk1` | second | 32 | 1.247 | 1.158 | 93 | 4.745 | 1.262 |

The trunk nets run 90% of their length on M6 and M7, as drawn. The leaf nets
of `trunk12` run 1,927 of their 2,415 um on M2 and M3 (an odb walk of the
routed wires), where the engine draws them on the trunk layers, and the
registers' pin access adds vias and M1 on top. Each net's capacitance still
scatters by about 10% around the median (1.05 to 1.47 on `trunk12`'s trunk
nets), which no factor removes.

## Factors

The trunk flow's export now multiplies the sampled capacitance by 1.16 more
on every layer (1.76, 1.52, 1.19 and 1.25 on M4 to M7), and gives the leaf
nets 3.0 times the resistance and 1.11 times the capacitance on top
(`-leaf_rc_scale {3.0 1.11}`, 1.28 times the sample in all). The leaf
resistance is set below the extracted 4.8 because that sum counts every
branch of a net, and 3.0 puts the memory's leaf at the slew signoff read.

The same `trunk12` tree timed by the engine on its own bundle with other
factors (refine's first timing, before any change), against the measurement
of `trunk12`, late view:

| factors (trunk C, leaf R, leaf C) | port error func SS, mean / spread (ps) | half SS spread (ps) | registers' mean error less ports' (ps) | worst leaf at typical (ps) |
|---|---|---|---|---|
| 1.0, 1.0, 1.0 (before) | +28.3 / 5.6 | 17.3 | +13.1 | 42.0 |
| 1.16, 1.0, 1.0 | +6.1 / 2.8 | 13.2 | +6.0 | 42.0 |
| 1.16, 2.5, 1.29 | +6.1 / 2.8 | 13.2 | +4.2 | 58.2 |
| 1.16, 3.0, 1.29 (taken) | +6.1 / 2.8 | 13.2 | +4.1 | 64.3 |
| 1.16, 3.5, 1.29 | +6.1 / 2.8 | 13.2 | +4.0 | 70.6 |
| 1.16, 4.8, 1.29 | +6.1 / 2.8 | 13.2 | +3.8 | 87.9 |

A factor of 1.2 on the trunk's resistance as well widened the func SS spread
to 8.5 ps, because the extra resistance sits at the nets' ends (pin access)
and not along them, so the trunk's resistance is left as sampled.

## The build with the factors

The engine of this change builds the first chip's placement with every
check met. The memory's leaf now misses the typical register slew with the
largest buffer in the model, so its cluster is split until each part meets
it (see the specification's Register clock slew at typical).

| figure | `trunk13` (before) | `trunk14` |
|---|---|---|
| common targets SS / FF, model (ps) | 523.6 / 292.2 | 552.5 / 306.0 |
| modelled skew, worst scenario (ps) | 7.2 | 7.4 |
| trunk capacitance at SS, model (fF) | | 234.5 |
| registers' mean at SS, model (ps) | | 564.1 |

The targets rise by the 28 ps the model was short, so the measured arrivals
should stay where they were.
