Chip floorplan
==============

The chip top places its partitions on a grid of columns and rows with
channels between them. Data flows from the pixel pins on the left edge through
the tile columns to the coders and the dmux, and leaves on the right edge. The
clock enters in the middle of the bottom edge. Partitions never abut, and none
is rotated. ``flow/chip/geometry.tcl`` computes every position of the first
and second arrangements from the partitions' abstracts, so a new view moves
the floorplan with it. ``flow/chip/geometry_reduced.tcl`` does the same for
the reduced arrangement by the same rules, with its own slots and narrower
channels, and the reduced chip's flow settings are in
``flow/chip/config_reduced.mk``. They are separate files because the full
chips' placement stamps hash ``geometry.tcl`` and ``config.mk``.

Placement
---------

Each column is as wide as its widest partition and each row as tall as its
tallest. A partition is centred in its slot, except that the lower coders of
the second arrangement (``u_coder3`` and ``u_coder1``) sit at the top of
theirs. A coder's clock and reset pins are on M5 at its bottom edge, and
centred in the lower row they fell under a VSS and VDD pair of the top grid's
M6 straps. The pair leaves no M6 track above the pins, and the detailed router
did not clear its shorts at them. At the top of the slot the pins lie 2.5 um
above one pair and 1.9 um below the next. The first arrangement's
``u_coder1`` stands at the same centred site and was left there, so the first
chip's placement is unchanged.

=========== ============================ ============================ ===========================
column      first, upper                 first, lower                 second, upper and lower
=========== ============================ ============================ ===========================
0           ``u_tile0`` (N)              ``u_tile1`` (FN)             ``u_tile0``, ``u_tile1``
1           ``u_tile2`` (N)              ``u_tile3`` (FN)             ``u_tile2``, ``u_coder3``
2           ``u_coder0``                 ``u_coder1``                 ``u_coder0``, ``u_coder1``
3           ``u_dmux`` across both rows                               ``u_coder2``, ``u_dmux``
=========== ============================ ============================ ===========================

The reduced arrangement keeps one column of each kind. Both of its tiles are
placed FN, so the mirrored case is exercised on two instances.

=========== ============================ ============================
column      reduced, upper               reduced, lower
=========== ============================ ============================
0           ``u_tile0`` (FN)             ``u_tile1`` (FN)
1           ``u_coder0``                 ``u_coder1``
2           ``u_dmux`` across both rows
=========== ============================ ============================

A mirrored tile has its input bus on its east edge and its output bus on its
west edge, so chain 1 of the first arrangement crosses the lower row twice
through the channels. Its bus stages sit next to each end as in every other
chain.

The placed arrangements are shown in ``doc/chip-first-placement.png``,
``doc/chip-second-placement.png`` and ``doc/chip-reduced-placement.png``, all
drawn by ``make -C flow/chip picture ARR=...`` (partitions blue, the memory
red, top cells green, fixed cells orange).

Channels
--------

Every channel and the band along each die edge is 20 um wide. The width is set
by three needs.

The statistics memory (``fakeram7_256x32``, 8.36 um by 42 um) sits in the
middle of the channel it cuts, on a row boundary, because with its bottom at
a half row its 2 um grid halo ended just under a rail and left a rail channel
that the grid could not repair. Rows stop 6 um short of every macro
(``MACRO_ROWS_HALO_X``), so beside the memory no row is left across the
channel, which is closed to cells over the memory's height plus 2 um at each
end. The same halo leaves 8 um of rows in the middle of every channel between
two partitions and 14 um along the die edges.

The bus registers need little room. A pixel stage at four lanes holds two
34-bit words and three control flops, 71 flops of 0.29 um2 (``DFFHQNx1``)
and 34 select gates, about 24 um2. The busiest channel, between the second
tile column and the coders, holds one chain-end stage and one coder stage per
chain, about 100 um2, or 180 um2 at a placement density of 0.55. Together with
about five hold buffers on each of the memory's 43 inputs this fills well
under a tenth of the channel, which leaves the trunk its buffer sites in
every channel.

Routing inside a channel is not the limit either. A 20 um channel has 416
tracks on each of M4 and M5, against at most two 36-bit buses and two 34-bit
buses crossing any one channel.

The grid needs at least one M7 strap in every channel to feed the rails there.
The M7 pitch of 10.8 um gives one or two.

The reduced chip exists to keep CI short, and its detailed routing time
follows the die area, so its channels are 14 um wide, its edge bands 10 um
and its row halo 4 um. The statistics memory leaves under 3 um on each side,
less than the halo, so it still closes its channel. A channel between two
partitions keeps 6 um of rows and an edge band 6 um. Its die is 186.2 um by
155.0 um.

The channel widths also set the height of each partition's bottom edge,
where every partition has its clock and reset pins on M5. An edge that lies
under a VDD and VSS pair of the M6 straps, or less than 0.5 um from one,
leaves the pins without a legal access, and the first layout with 16 um
channels ended its routing with three violations at ``u_coder0/clk`` for that
reason. ``geometry_reduced.tcl`` moves a partition whose centred bottom edge
lies there by the fewest 0.27 um rows that clear it inside its slot, and stops
if none does.

The reduced chip's core stops 0.54 um below the top edge of the die. With the
core at the edge, the top rail and its via stacks at the M5 straps lay on the
edge too, and the pin placer put ``cfg_wdata[5]`` on one of them. Both trees'
routers then spent every remaining iteration of both routes on that short.
``make -C flow/chip pin-check`` fails when a signal pin of the placed top
overlaps a supply shape, and the reduced chip's placement stage in CI runs it.

Power grid
----------

The partitions bring their own grid up to M5 pins. The top's grid starts at
M6.

============ ============ =========== =========== ================================
layer        width (um)   pitch (um)  where       connection
============ ============ =========== =========== ================================
M1, M2       0.018        0.54        channels    rails on the rows
M6           0.288        5.4         everywhere  to M7, and to partition M5 pins
M7           0.544        10.8        everywhere  to the rails through a via stack
M5           0.12         2.16        memory      to its M4 pins and to M6
============ ============ =========== =========== ================================

The vias between M6 and M7 are drawn at a cut pitch of 0.34 um by 0.08 um,
because the default array breaks the V6 spacing rule.

Clock logic and held nets
-------------------------

The divider flop (``u_div``), its buffer (``u_div_buf``), the clock mux
(``u_clkmux`` with ``u_clkmux_inv``) and the drivers of the two held nets
(``u_phase_buf``, ``u_rst_coder_buf``) are fixed at the crossing of the middle
channel and the channel before the coders. Each coder's taps (``u_phase_tapJ``,
``u_reset_tapJ``) are fixed in the channel below its south-west corner.

The phase enable (``phase_en``) and the coder-domain reset
(``rst_coder_sync_n``) are routed once the top cells are placed, from the
crossing along the middle channel and down the channel before the coders to
the lower coder. Their wires are then turned into special wires. The detailed
router moves ordinary wires, dont-touch and FIXED ones included, but it never
changes a special net, so both nets reach the trunk's routing exactly as
placed. They are dont-touch, so no repair step buffers them.

Pins
----

============================================ =============================
pins                                         edge
============================================ =============================
``clk_in``, ``rst_core_n``, ``rst_coder_n``,  bottom, ``clk_in`` in the middle
``mode_half``
``pix_*``                                    left
``cfg_*``                                    top
``out_*``, ``stat_*``                        right
============================================ =============================
