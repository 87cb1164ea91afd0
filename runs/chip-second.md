# Second chip: placement attempt

`make -C flow/chip place ARR=second CORES=2`, chip RTL of commit c216dc6, flow
files of commit 15b1c6c, full partition views.

Synthesis, floorplan (372.384 um x 223.560 um, three tiles, four coders with
u_coder3 in the lower slot of the second column, the dmux in the lower right
slot), the grid, global placement (3.7% of the core's free area in cells) and
detailed placement ran. The held-net step then stopped making progress: its
detailed route of the two held nets alone, on a guide file of 77 lines, sat in
`Init gr pin query` (DRT-0179) for more than 16 minutes, where the same step
takes under two minutes on the first chip. The run was stopped there, so the
second chip has no placed database and no picture yet.

Not checked: whether one of the four taps or coder reset pins of the second
floorplan has no access point, which would explain the stall.
