Test chip
=========

The test chip is an image-processing chip built from three kinds of hardened
partition on ASAP7. Pixel streams enter at the chip pins, pass through chains
of filter tiles, are encoded by entropy coders, and leave through one stream
mux whose frame DMA buffers whole coded frames. It exists to exercise
calamansi-cts: its clock has a divided mode, some partitions are placed
mirrored, one channel is cut by a hard macro and two by dont-touch nets.

Buses
-----

Every partition port except the clock, the resets and the static settings
belongs to a stream bus. A word moves on a rising edge where ``valid`` and
``ready`` are both high. A sender holds ``valid`` and the word until it is
taken. The pixel bus carries ``LANES`` pixels of 8 bits, the word bus carries
32-bit coded words.

=========== ============== ===================================================
signal      width          meaning
=========== ============== ===================================================
valid       1              the sender has a word
ready       1              the receiver takes it on this edge
data        8 x LANES, 32   the pixels (pixel bus) or the coded word (word bus)
sof / first 1              first word of a frame
eol         1              last word of a line (pixel bus only)
last        1              last word of a frame (word bus only)
=========== ============== ===================================================

A port never accepts a transfer while the logic behind it is in reset:
``ready`` and ``valid`` are low throughout reset and in the first cycle of
reset release they only take their idle values.

Partitions
----------

tile
~~~~

The image pipeline tile filters a pixel stream with a 3 x 3 window of signed
8-bit coefficients. Two line buffers hold the previous two lines, one
``fakeram7_256x32`` macro each, so a line is at most 256 words. Each output
pixel is the window sum shifted right by ``cfg_shift`` and clamped to 0..255.
Pixels outside the frame read as zero. Output lines and frames have the input's
size and flags and lag the input by one line and one word.

============== ===== ============ ==========================================
port           dir   width        meaning
============== ===== ============ ==========================================
clk            in    1            clock
rst_n          in    1            synchronous reset, active low
s_valid        in    1            pixel bus in
s_ready        out   1
s_data         in    8 x LANES
s_sof          in    1
s_eol          in    1
m_valid        out   1            pixel bus out
m_ready        in    1
m_data         out   8 x LANES
m_sof          out   1
m_eol          out   1
cfg_coef       in    72           nine signed coefficients, row major
cfg_shift      in    4            result shift
============== ===== ============ ==========================================

coder
~~~~~

The entropy coder codes each pixel as the Rice code of the zigzag-mapped
difference from its left neighbour, with parameter ``cfg_k``, and packs the
codes into 32-bit words, most significant bit first. A frame's last word is
padded with zeros and flagged ``last``. Two memories buffer the pixel input
and the packed output. A ``sof`` that arrives in mid-frame closes the frame in
progress, and after reset the coder drops input words until one with ``sof``.
A frame's words leave only once the frame is closed, or once the coder holds
256 words of it, so a chain that pauses between frames never holds the
dmux's grant.

============== ===== ============ ==========================================
port           dir   width        meaning
============== ===== ============ ==========================================
clk            in    1            clock (master or divided, see modes)
rst_n          in    1            synchronous reset, active low
s_*            in    pixel bus    pixels from a tile chain
m_valid        out   1            word bus out
m_ready        in    1
m_data         out   32
m_first        out   1
m_last         out   1
cfg_k          in    3            Rice parameter
============== ===== ============ ==========================================

dmux
~~~~

The stream mux takes four word buses, stores each frame whole in one of two
frame buffers (one ``fakeram7_256x32`` each, ping-pong) and sends stored frames
out one at a time, in the order they were completed, tagged with their input
number. A frame longer than 256 words is cut at 256 words and flagged
``m_last``. ``s_flush`` drops the partial frame of its input, which the top
raises while that input's coder is in reset.

============== ===== ============ ==========================================
port           dir   width        meaning
============== ===== ============ ==========================================
clk            in    1            clock
rst_n          in    1            synchronous reset, active low
s_valid        in    4            four word buses in
s_ready        out   4
s_data         in    4 x 32
s_first        in    4
s_last         in    4
s_flush        in    4            drop the partial frame of an input
m_valid        out   1            word bus out
m_ready        in    1
m_data         out   32
m_id           out   2            input the frame came from
m_first        out   1
m_last         out   1
============== ===== ============ ==========================================

Chip top
--------

Arrangements
~~~~~~~~~~~~

======== ====== ======= ====== ======== ==============================
name     tiles  coders  dmux   LANES    placement
======== ====== ======= ====== ======== ==============================
first    4      2       1      4        tiles 1 and 3 placed FN
second   3      4       1      4        no mirrored copy
reduced  2      2       1      1        both tiles placed FN, small
======== ====== ======= ====== ======== ==============================

The arrangement is set by the parameters ``TILES``, ``CODERS`` and ``LANES``
of ``chip``. Their defaults are the macros ``CHIP_TILES``, ``CHIP_CODERS`` and
``CHIP_LANES``, which stand at the first arrangement when they are not
defined, and the bench ``chip_tb`` takes its own defaults from the same
macros. The stock flow sets the parameters from ``VERILOG_TOP_PARAMS`` in
flow/chip/config.mk (flow/chip/config_reduced.mk for the reduced chip) and
tb/chip/run.sh passes them to Verilator with ``-G``. The bench also runs the
arrangement ``chain`` (four tiles, two coders, one lane), in which two tiles
share each chain as on the first chip.
Signoff reads the macros from the arrangement's design file, which
signoff/chip.toml picks by its ``arrangement`` entry.

=========== ========================== ===========================================
arrangement design file                defines, for the RTL and the bench
=========== ========================== ===========================================
first       designs/chip-first.json    none, the macros' defaults
second      designs/chip-second.json   ``CHIP_TILES=3 CHIP_CODERS=4 CHIP_LANES=4``
reduced     designs/chip-reduced.json  ``CHIP_TILES=2 CHIP_CODERS=2 CHIP_LANES=1``
=========== ========================== ===========================================

The reduced chip's design file serves the cross-check's timing run, which
judges a copy of the configuration that names the reduced partitions' views.

The tiles form ``C = min(tiles, coders)`` chains, tile ``t`` in chain
``t mod C`` in order of ``t``. Chain ``c`` has its own pixel input at the chip
pins. Coder ``j`` is fed by chain ``j mod C``. Where one chain feeds two
coders, a word moves only when both take it. Coder ``j`` drives dmux input
``j``. Unused dmux inputs are tied idle.

Pins
~~~~

The pixel pins carry one pixel bus for each chain, and ``CHAINS`` is the
number of chains (``C`` above, ``min(TILES, CODERS)``).

============== ===== ================== ======================================
pin            dir   width              meaning
============== ===== ================== ======================================
clk_in         in    1                  master clock
rst_core_n     in    1                  ``clk_in`` domain reset, active low
rst_coder_n    in    1                  coder domain reset, active low
mode_half      in    1                  high selects mode ``half``
pix_valid      in    CHAINS             pixel buses in
pix_ready      out   CHAINS
pix_data       in    CHAINS x 8 x LANES
pix_sof        in    CHAINS
pix_eol        in    CHAINS
out_valid      out   1                  word bus out
out_ready      in    1
out_data       out   32
out_id         out   2                  input the frame came from
out_first      out   1
out_last       out   1
cfg_we         in    1                  settings write
cfg_addr       in    7                  setting address
cfg_wdata      in    8                  setting value
stat_valid     in    1                  statistics read
stat_ready     out   1
stat_addr      in    8                  entry to read
stat_rvalid    out   1                  entry read is valid
stat_rdata     out   32                 entry read
stat_count     out   8                  entries written
============== ===== ================== ======================================

Chain ``c`` uses bit ``c`` of ``pix_valid``, ``pix_ready``, ``pix_sof`` and
``pix_eol``, and bits ``8 x LANES x c`` to ``8 x LANES x c + 8 x LANES - 1``
of ``pix_data``. ``out_id`` is the dmux input, that is, the coder.

Clocks and modes
~~~~~~~~~~~~~~~~

``clk_in`` clocks the tiles, the dmux and every top-level register. A
divide-by-two flop at the top makes ``clk_half``, and a clock mux selected by
the ``mode_half`` pin feeds the coders either ``clk_in`` (mode ``func``) or
``clk_half`` (mode ``half``). ``mode_half`` is static and held by case
analysis in each mode's SDC, so its paths are not timed. It may change only
while both resets are held low.

In ``half`` the full-rate logic on either side of a coder sees the divided
clock's phase. The divider drives a phase enable, high in ``func`` and high in
``half`` only on the master edges where ``clk_half`` rises. The bus stages
that face a coder complete a transfer only on enabled master edges, so every
coder word is taken exactly once.

Chip period
~~~~~~~~~~~

Each partition was hardened at 750 ps with its clock near its limit, and the
chip period is the slowest partition's. At the slow corner after routing the
dmux met 750 ps with 0.5 ps of setup slack (its flow's minimum period was
749.5 ps), the coder with 5.4 ps and the tile with 21 ps (runs/dmux.md,
runs/coder.md and runs/tile.md). The chip period is therefore 750 ps in both
modes, and the skew bound is B = 0.03 x 750 ps = 22.5 ps. Both were fixed
before the tool was tuned.

Resets
~~~~~~

``rst_core_n`` resets the ``clk_in`` domain (tiles, dmux, top registers) and
``rst_coder_n`` the coder domain. Each is synchronized at the top in its own
domain, asserted at once and released on the second edge. The coders and the
core side take the coder reset one coder edge later, from a register clocked
by ``clk_coder``. After ``rst_core_n`` rises, the earliest transfer at the
chip's ports is on the fourth edge that samples it high.

A reset of one domain alone discards the frames in progress in that domain.
The other domain sees no transfer from it during reset, keeps its own state,
and after release the next frame starts at a word flagged ``sof`` or
``first``. A word that is offered across the boundary on the first edge that
samples ``rst_core_n`` low still moves. A core reset discards every frame that
a coder holds at that edge, because the frame it has open has lost its tail
and any frame in transit to the dmux its head. The top counts the frames that
each coder holds, and after the reset clears the ``first`` flag of that many
frames as they leave the coder, so that the dmux drops them as words outside
a frame. While a coder is in reset its dmux input is flushed and the two
stages between them are emptied.

A coder holds a frame from the transfer of its ``sof`` word into the coder
until its last word is taken from the coder. It holds at most 18 frames at
once. Eight have their ``sof`` word at the input, in the boundary register or
among the pending ``sof``/``eol`` flags, whose stall keeps the two together at
8 or fewer. Three more sit in the residual, code and string stages, two are in
the packer (one open and one whose last word is pending), four are closed in
the output buffer (its pending frame ends) and one is in the output register.
The netlist drop's coder keeps 16 at the input and 8 closed in its output
buffer, 30 in all. The coder's bench reaches 17 and 29 with a stalled output
(the coder manual's netlist drop table). The top counts held frames and frames still to cut in 5 bits,
which covers both versions.

Reset-domain check
~~~~~~~~~~~~~~~~~~

A reset pin's assertion must reach no register of the other domain through
logic. What one domain sees of the other's reset must come from registers
that change only at clock edges. ``tests/rdc/run.sh`` checks this rule on the
chip top of every design file (``designs/chip-*.json``), with that file's
defines.

A register belongs to the core domain when its clock traces back through
buffers and inverters to ``clk_in``, and to the coder domain when it traces
to the output of ``u_clkmux``. The partitions and the statistics memory are
read as black boxes, and every input of one counts as a register of the
domain of its ``clk``, since the partitions register every input at their
boundary. The check follows each reset pin forward through logic, and on
through the output of every register whose asynchronous reset it reaches. It
fails when this cone reaches a register or black-box input of the other
domain at any pin, and it cannot pass when a register's clock belongs to
neither domain or the netlist holds a cell it does not model. Logic inside
the partitions is not checked.

Top-level structure
~~~~~~~~~~~~~~~~~~~

Every bus between partitions has a pipeline register stage at the top next to
each end. A top-level ``fakeram7_256x32`` macro, the statistics store
(``u_stats``), is placed so that its blockage cuts one channel. It logs every
frame taken at the output pins at the next of its 256 entries. The logger
reads the output handshake through a register, so that ``out_ready`` reaches
only the output stage and that register. A frame's entry is written, and
counted in ``stat_count``, on the second edge after the edge that takes its
last word. After a core reset, logging starts again at entry 0. Bits 8..0 of
an entry hold the frame's word count, bits 10..9 its input number, bits 31..16
the xor of the two halves of the xor of its words, and bits 15..11 are zero.
``stat_count`` gives the entries written since the core reset, modulo 256,
and the memory itself is not cleared. A read is a transfer on
``stat_valid``/``stat_ready`` with ``stat_addr``. ``stat_rdata`` follows two
cycles later with ``stat_rvalid`` high for one cycle, later if a log write
takes the memory. Settings are written through ``cfg_we``, ``cfg_addr`` and
``cfg_wdata``: tile t at 16t+0..8 for its coefficients and 16t+9 for its
shift, coder j at 64+j for its k. A shift takes the low 4 bits of
``cfg_wdata`` and a k the low 3, and writes to other addresses change nothing.
The settings are not reset. Tile settings may be written only while
``rst_core_n`` is low, and a coder's k only while ``rst_coder_n`` is low. Two
dont-touch nets, the coder-domain reset after its synchronizer and
register and the phase enable, are routed before the trunk through two channels.

Power grid
~~~~~~~~~~

The chip is fed from area bumps, one a rail every 50 um in both directions,
with the VDD and VSS sites interleaved. The bumps land on an M9 and M8 mesh,
which reaches the partitions through the M7 and M6 straps of the top grid and
the partitions' own M5 pins.

===== ================ ========== ====== ================================
layer  direction        width um   pitch  role
===== ================ ========== ====== ================================
M1-M2  rails            0.018      0.54   standard-cell rows
M5     vertical         0.12       5.4    channels between partitions
M6     horizontal       0.288      5.4    over everything, to partition pins
M7     vertical         0.544      10.8   over everything
M8     horizontal       1.6        25     bump mesh
M9     vertical         1.6        25     bump mesh, bump sites
===== ================ ========== ====== ================================

The partitions draw most of the current. Their own signoff runs give 15.4 mW
for a tile, 11.7 mW for a coder and 13.3 mW for the dmux at the typical
corner, about 98 mW for the first chip's seven, against about 8 mW for the
top's own cells. Fed only from the die's left and right edges over the M6
straps (0.38 ohm a square, 1.32 ohm/um at 0.288 um), each of the 42 VDD straps
carries about 3.6 mA spread along 369 um, and I R / 8 gives about 0.2 V at
its middle. Signoff read 0.16 V, 23% of 0.7 V, on the release run's
databases with that grid, where the channels' M5 straps share the current. The bump mesh shortens the longest
path to 35 um on M8 and M9 and leaves the drop to the via stacks and the
straps between bump sites.

A partition's own drop adds to the top's drop at its pins, so the 5% static
drop that signoff allows on each supply is shared out between the levels. The
top's grid gets 4% and each partition's grid 1%, set as ``ir_drop_pct`` in
their signoff limits, because the top carries the current of every
partition over the longest paths. With the bumps as sources the first chip's
top measured 2.52% on VDD and 2.67% on VSS at most, both at ``u_dmux``, and a
tile fed over its M5 pin shapes measured 0.30% on VDD and 0.28% on VSS. The
coder's and the dmux's drops were not recorded.

The row at the bottom edge of the die is removed before taps are placed,
because its VSS rail would lie half outside the die and reach no via. Pins on
the top edge are placed on M3, since the channels' M5 straps run up to it.

Verification
------------

``tb/chip/run.sh`` builds the bench ``chip_tb`` with Verilator for each
arrangement it is given and runs every test below in ``func`` and ``half``
with two seeds. It knows ``first``, ``second``, ``reduced``, ``chain``,
``drop`` and ``fork`` (three tiles, four coders and one lane, in which chain 0
feeds coders 0 and 3), and runs ``reduced``, ``chain`` and ``fork`` by
default. The bench models every tile and coder from its settings and checks
each frame at the output pins against the model, in order for each input,
and the statistics log against the frames seen at the pins. The pins must be
quiet in reset and in the first cycle after it. The coder manual's rule that
a frame is closed only by the next ``sof`` means that the last frame sent to
a chain never leaves, so each group of frames ends with a small black frame
that closes the one before it and is not expected itself.

============== ================================================================
test           traffic
============== ================================================================
frames         three groups of 4 to 8 random frames, no stalls
stalls         senders idle 40% and the output 60% of cycles, the output held
               for the first 2,000 cycles
core_reset     a core reset of 1 to 6 cycles in mid-traffic, with a frame and
               a statistics read waiting at the pins through the release
coder_reset    a coder reset of 1 to 6 cycles in mid-traffic
core_reset_cut directed: a core reset of 3 cycles while every coder holds the
               head of a frame, none of whose coded words has left it, and
               a second while every coder holds as many frames as it can
idle_chain     directed: chain 0 sends one frame and stops while every other
               chain sends six
backlog        ten frames of 5 lines of 32 pixels a chain at ``cfg_k`` 6 or 7
               into an output held for 8,000 cycles, which keeps more than
               128 words in each coder's output memory
backlog_reset  thirty frames of up to 2 lines of 2 words a chain, each coding
               to an even number of words, into a held output, with a coder
               reset of 1 to 6 cycles inside the stall
============== ================================================================

In ``core_reset`` the frames in flight at the reset may be lost or leave cut,
until the first frame sent after it. A coder reset loses only frames that the
coder domain holds, in the coder and on their way to the dmux, and the dmux's
flush keeps every frame whose end it has staged. So in ``coder_reset`` and
``backlog_reset`` a frame may be lost only if its first word was taken at the
pins before the edge that samples ``rst_coder_n`` low, and no frame may leave
damaged. The directed tests excuse nothing.

In ``backlog`` every pixel codes to at least 7 bits, so a frame codes to at
least 35 words and the four closed frames that an output memory keeps come to
more than 128. In ``backlog_reset`` every frame ends at an odd place of the
dmux's 8-word staging, whose pointer takes a carry after it. The flush then
keeps a frame end where a wrong end pointer would cut it.

``core_reset_cut`` sets every tile to pass its pixels unchanged (coefficient
4 at 1, the others 0, shift 0) and every coder to ``cfg_k`` 0, so a black
pixel codes to one bit. From the first cycle of ``pix_ready`` each chain is
sent a black frame of 4 lines of 4 words, and 400 cycles after its last word
``rst_core_n`` is held low for 3 cycles. The tiles of a chain of ``d`` tiles
hold ``d`` lines, and the coder receives the other ``4 - d`` lines. Where
these would code to more than 32 bits, in the second arrangement, the frame
is 2 words wide. Two frames of 4 lines of 4 words of random pixels for each
chain wait at the pins through the release. These frames alone must leave,
and ``stat_count`` must count them and no other.

The test then holds the output and sends each chain 100 black frames of one
word, until the pins have taken none for 300 cycles. Each coder then holds 16
(``func``) or 17 (``half``) frames in the first arrangement, which uses the top
bit of the top's frame count. The bench built by tb/chip/run.sh checks that a
coder of every chain holds at least 16, because where a chain feeds two coders
the one that fills first stops the other. ``rst_core_n`` is held low for 3
cycles again, with two random frames for each chain waiting at the pins, and
the output is released. The black frame offered at the pins through the reset
enters after it and must leave too. These frames alone must leave, and
``stat_count`` must count them.

``idle_chain`` sets the tiles to pass their pixels unchanged and ``cfg_k`` to
2 to 7, at least 3 bits a pixel, so that coded words of the frame of chain 0
leave its coders before the frame is closed. From the release chain 0 is sent
one frame of 4 lines of 8 words, and from 300 cycles later every other chain
is sent six frames of 4 lines of 4 words.
The first five frames of every other chain must leave within 3,000 cycles of
their first word, and nothing from chain 0. The bound follows from the
partition manuals. In ``half`` a coder takes a pixel word at worst every four
master cycles while its input memory holds words, so a chain's 96 words
enter in 384 cycles. A pixel codes to at most 25 bits, so five frames of 16
words of four lanes code to at most 250 words, which leave a coder at the
same worst rate in 1,000 cycles. The dmux takes the 500 words of two chains
at one a cycle in less time than that, and the tiles, stages and dmux add
tens of cycles. The bound is about twice the sum. The test then closes every
frame and checks that all of them leave.

Netlist drop
------------

The netlist drop of the first chip is new RTL of two partition masters, the
dmux and the coder, each hardened again by the partition flow with the first
version's die, core, power grid and pins. Only the dmux's ``clk`` moves, along
the bottom edge. The chip keeps the first arrangement's placement.

The dmux is the master whose port sets the released trunk's common target at
SS. In the build of run ``trunk15`` the target-setting ports are ``u_tile3``,
``u_tile1``, ``u_dmux`` and ``u_coder1``. ``u_dmux`` arrives latest at SS
(512.0 ps in ``func`` against a common target of 512.3 ps) and holds the
largest reserve, and the tiles hold none. The dmux has one instance and its
clock port is the one that moves, so the second master is the coder, whose
``u_coder1`` is itself a target-setting port.

===== ========================================== ==============================
block change                                     sources
===== ========================================== ==============================
dmux  pop stage before the frame buffers,        rtl/drop/dmux/dmux.sv
      16-word output queue, ``clk`` from 30% to
      95% of the bottom edge
coder head queues of 7 and 8 words, 16 input     rtl/drop/coder/coder.sv,
      events, 8 output frame ends, and two       rtl/drop/coder/coder_tags.sv,
      changes of structure for timing (the       flow/drop/coder/constraint.sdc
      coder manual, Netlist drop); a fanout
      limit of 32 in its constraints
===== ========================================== ==============================

Both versions build from one checkout. The drop's files sit in ``rtl/drop``
and its flow settings in ``flow/drop``, so the first version's sources and
stamps are untouched. ``make -C flow BLOCK VARIANT=drop`` hardens a drop
master (it needs the full variant's run for the pins), ``make -C flow
views-BLOCK VARIANT=drop`` writes its views to ``build/views/BLOCK-drop``, and
``designs/chip-drop.json`` is the chip's design file with the drop's sources.
``tb/chip/run.sh drop`` runs the chip bench on the first arrangement with them.
A routed run of the drop is signed off by signoff/chip-drop.toml, which names
the drop's views and layouts of the two masters and the first version's tile.
The top has no synthesis of its own, because its RTL is unchanged and its
placement is read from the first chip's, so the first chip's synthesized
netlist stands for it.

Latencies
~~~~~~~~~

Mean clock latency from each view's table, late view, at the port slew that
the build of ``trunk15`` delivers (SS / FF). The first version's views are
those of that run, and the drop's those of runs ``dmux-drop`` and
``coder-drop`` (runs/drop.md).

============= =============== ======== ======== ======== ======== ======== ========
port          slew, ps        SS first SS drop  rise     FF first FF drop  rise
============= =============== ======== ======== ======== ======== ======== ========
``u_dmux``    65.2 / 36.0     204.00   216.92   +12.92   119.68   129.02   +9.33
``u_coder1``  29.2 / 15.8     142.19   157.16   +14.97   89.93    98.81    +8.88
``u_coder0``  36.7 / 22.2     143.60   158.62   +15.02   90.81    99.70    +8.90
============= =============== ======== ======== ======== ======== ======== ========

Over the whole table (5 to 320 ps of port slew) the late mean at SS rises by
11.6 to 14.1 ps on the dmux and 14.8 to 15.2 ps on the coder. The early mean
at SS rises by 8.8 to 11.0 ps on the dmux and 14.8 to 15.2 ps on the coder.
The dmux's port capacitance grows from 7.9 to 11.7 fF at SS, because its port
net runs 33 um further to the partition's tree.

The rise against the reserves that ``trunk15`` holds:

============= ========= ============ ============ ==============================
port          corner    reserve, ps  rise, ps     rise
============= ========= ============ ============ ==============================
``u_dmux``    SS        20.2         12.9         inside, 7.3 ps to spare
``u_dmux``    FF        7.1          9.3          2.2 ps beyond
``u_coder1``  SS        13.4         15.0         1.6 ps beyond
``u_coder1``  FF        6.4          8.9          2.5 ps beyond
============= ========= ============ ============ ==============================

The partitions' latency rises 1.4 (dmux) and 1.7 (coder) times as much at SS
as at FF, while a reserve's size step is 2.1 (coder) and 2.9 (dmux) times as
slow at SS as at FF, so both rises exceed the reserve at FF.

Moved port
~~~~~~~~~~

The dmux's ``clk`` moves from 15.276 to 48.396 um along the bottom edge, 33.1
um, which places it at (346.284, 81.594) um on the chip. The branch's last
private stage in ``trunk15``, ``ctr_buf_3312`` (the reserve, a BUFx4), stands
at (305.046, 79.110) um, 10.6 um from the old port and 43.7 um from the new
one, and drives a 53.0 um net that carries padding. A move along this edge
cannot exceed one stage's reach (271 um at SS), and no site on the edge lies
further from the stage than the wire it already drives, so the stage moves
only because eco places a moved port's private stage beside the port.
