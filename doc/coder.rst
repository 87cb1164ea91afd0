Coder partition
===============

The coder turns a pixel stream into a bit stream of Rice codes. Each pixel is
predicted by its left neighbour, the difference is mapped to an unsigned
value, and that value is Rice coded with parameter ``cfg_k``. Codes are packed
most significant bit first into 32-bit words, which leave on the word bus. A
``fakeram7_256x32`` memory buffers input words and a ``fakeram7_128x64`` of
the same area buffers output words, two to a row, so that short stalls on
either side do not reach the other.

Ports
-----

The ports are those of the test chip (see the coder in *Test chip*, section
Partitions). ``LANES`` is 4 in the chip and 1 in the reduced chip.

============== ===== ============ ==========================================
port           dir   width        meaning
============== ===== ============ ==========================================
clk            in    1            clock
rst_n          in    1            synchronous reset, active low
s_valid        in    1            pixel word valid
s_ready        out   1            pixel word taken on this edge
s_data         in    8 x LANES    pixels, lane 0 in bits 7..0 and leftmost
s_sof          in    1            first word of a frame
s_eol          in    1            last word of a line
m_valid        out   1            coded word valid
m_ready        in    1            coded word taken on this edge
m_data         out   32           coded word, first bit in bit 31
m_first        out   1            first word of a frame
m_last         out   1            last word of a frame, zero padded
cfg_k          in    3            Rice parameter, 0 to 7
============== ===== ============ ==========================================

Every input is captured in a flop at the boundary and every output comes from
a flop. The one exception is ``m_ready``, which also selects between holding
and reloading the output register, because a sender that learned of a
transfer a cycle late would repeat the word. That path is one multiplexer deep.

Coding
------

Pixels of a line are taken in order, lane 0 first within a word. The
prediction of a pixel is the pixel to its left, and 0 for the first pixel of a
line. A line starts at a word flagged ``s_sof`` and at the word after one
flagged ``s_eol``. The difference ``d`` (-255 to 255) is mapped to
``z = 2d`` for ``d >= 0`` and ``z = -2d - 1`` otherwise (0 to 510).

With ``q = z >> k``, a code is:

* for ``q < 16``: ``q`` ones, one zero, then the low ``k`` bits of ``z``,
  ``q + k + 1`` bits in all (at most 23);
* for ``q >= 16``: sixteen ones, then ``z`` as 9 bits (25 bits).

A decoder that counts sixteen ones reads the 9-bit escape value next, so every
code is at most 25 bits and a word of four pixels at most 100.

Frames
------

A frame starts at a word flagged ``s_sof``. The pixel bus has no end-of-frame
flag, so a frame is closed by the next word flagged ``s_sof``. Its last code
bits are then sent as one word, padded with zeros and flagged ``m_last``. The
first word of each frame is flagged ``m_first``, and a frame of 32 bits or
fewer is one word with both flags set. The words of a frame wait in the
output buffer until its last word is written there, so nothing of a frame
leaves before the next ``s_sof``. A chain that pauses between frames then
holds no part of its open frame downstream. An open frame of which the output
buffer holds 256 words, head queue included, leaves from then on without
waiting, because the dmux keeps only a frame's first 256 words. After reset every input word is dropped until
one with ``s_sof``.

Structure and latency
---------------------

================= ==========================================================
stage             content
================= ==========================================================
boundary          ``s_*`` and ``cfg_k`` registers, ``rst_n`` register
input buffer      memory queue of pixel words, a 3-word head queue, and a
                  queue of 8 pending ``sof``/``eol`` flags kept by word number
residual          zigzag differences of one word
code              one code per lane, aligned to the top of a 25-bit field
string            the word's codes joined, lane 0 first, and their length
packer            accumulator of ``32 + 25 x LANES`` bits
output buffer     memory queue of coded words two to a row, a stage of one
                  forming word and one full pair, a 6-word ring as head
                  queue, and a queue of 4 pending frame ends kept by word
                  number
output register   ``m_valid``, ``m_data``, ``m_first``, ``m_last``
================= ==========================================================

A word that finds its memory empty bypasses it into the head queue. The
input memory has one port. While it holds words, ``s_ready`` drops every
other cycle to leave cycles for reads, and the input takes at most one word
in two cycles.

The packer's words gather in the output stage, and a full pair is written to
the output memory as one row. A read brings a whole row into the head queue,
so a word costs half a port cycle on its way in and half on its way out. A
pair that must leave to make room for the next word is written ahead of a
read. Such writes come at most every other cycle, which leaves the cycles
between to the reads, so only the full flag (256 words stored) holds the
packer off. The head queue is written at a tail index and popped by moving a
head index, so that ``m_ready`` moves no queued word. While the buffer holds words of a closed frame and ``m_ready`` is
high, the output sends a word every cycle. Words of a frame that is still
open stay in the buffer (see Frames).

The packer takes a pixel word only if all its codes fit in the accumulator,
and it sends at most one coded word a cycle. A frame that closes with 33 to
64 of its bits waiting sends a full word in the closing cycle and keeps the
rest, padded with zeros, as its pending last word. That word leaves in the
next cycle, and the next frame's first codes are taken behind it in the
closing cycle. With both sides ready, the coder therefore takes a pixel word
every cycle in any stream of frames whose codes take 32 bits or fewer for
each pixel word, whatever the frame lengths. Longer codes stall the input.

The input stalls as well when 6 flags are pending, because ``s_ready`` keeps
room for two words beyond the boundary register. With short lines this, and
not the memory, limits how many input words are buffered.

Reset
-----

The reset is synchronous and active low. ``s_ready`` and ``m_valid`` are low
after every edge at which ``rst_n`` is sampled low and after the first edge at
which it is sampled high again, so the earliest transfer after reset is on the
third edge with ``rst_n`` high. A word that is transferred on the edge that
first samples ``rst_n`` low is discarded, as is every frame in progress, and
the memories' contents are not cleared.

``cfg_k`` is a static setting, held constant at the chip top. It may change
only while ``rst_n`` is low. It is timed like the other registered inputs, so
its constraints need no exception.

Verification
------------

``tb/coder/run.sh`` builds the testbench with Verilator for ``LANES`` of 4
and 1 and runs it against a behavioural model in the bench, which codes bit by
bit and forms words by the rules above. The scenarios cover every ``cfg_k``,
smooth, noisy and flat pixels, escapes, random stalls on both sides, a long
output stall that fills both memories, frames of one word, an open frame that
fills the output memory, and resets in mid frame. A word of an open frame that
leaves before the frame has 256 words is an error. During each reset the bench offers a word and is ready for one, checks
that ``s_ready`` and ``m_valid`` stay low, and offers a word in the first
cycle after release. The bench is built for this version and for the netlist
drop, and its scenario ``stalled_output`` counts the one-word frames that the
coder takes while ``m_ready`` is held low, against the figure of the version
built (``+stalled``).

Twelve scenarios check the rates, with zero pixels and ``m_ready`` held high.
``frame_stream`` offers 20 frames of one 16-word line at ``cfg_k`` of 3 back
to back, and ``frame_stream_long`` 20 frames of 200 words with a line end
every 16 words at ``cfg_k`` of 1. Each fails if ``s_ready`` is low in any cycle
from the first transfer to the last. Nine more streams are judged the same
way, with a line end on every 16th word and on each frame's last word:

================================ ============================== =======
scenario                         frames                         cfg_k
================================ ============================== =======
``frame_stream_k4``              20 of 16 words                 4
``frame_stream_long_k4`` to _k6  20 of 200 words                4 to 6
``long_frame_k7``                1 of 1,500 words, a line end   7
                                 every 64 words
``frame_close_k0``               20 of 17 words                 0
``frame_close_long_k2``, _k3     20 of 51 words                 2, 3
``frame_close_k7``               20 of 17 words                 7
================================ ============================== =======

The first five have codes of 5 to 8 bits a pixel. In the last four, each
frame closes with more than 32 of its bits waiting in the packer at
``LANES=4``, and at ``cfg_k`` of 7 at ``LANES=1`` too. ``open_frame_hold`` offers an open frame
of 100 words at ``cfg_k`` of 7, of which no word may leave in the next 600
cycles, and then closes it. All its words must then leave, and ``m_valid`` may
not be low for two cycles in a row between its first word and its last.
``run.sh +test=NAME`` runs one scenario and ``+test=rates`` the eleven rate
scenarios, and ``VERSIONS`` and ``LANES_LIST`` narrow the builds.

Floorplan and constraints
-------------------------

The core is sized by ORFS for 65% utilization of cells and memories together.
It is square in the chip variant. In the reduced variant it is 1.6 times
taller than wide, because a square core of that area would be lower than a
42 um input memory. The input memory is placed in the top left corner of the
core, mirrored so that its pins (all on one edge, on M4) face the logic, and
the output memory (16.72 um wide, 21.6 um tall) in the top right corner
unmirrored. The logic and the hold
buffers at the memory pins fill the area between them.

============ ============================================================
pins         place
============ ============================================================
clk          bottom edge, 30% of the width from the left, on M5
rst_n        bottom edge, 1.44 um right of ``clk``
s_*          left edge, below the input memory
m_*          right edge, below the output memory
cfg_k        top edge
============ ============================================================

Signal routing and the power grid end at M5, so M6 and M7 stay free for the
chip top. The constraints are in ps. Every port except ``clk`` has an input
or output delay of half the period, counted from the mean clock arrival at
the registers, so that the top and the coder each get half a period on every
boundary path.

Netlist drop
------------

The netlist drop (``rtl/drop/coder/coder.sv`` and ``coder_tags.sv``, with
the first version's two buffers) keeps every port, the footprint, the power
pins and every pin. It buffers deeper at three places, and the pipeline
stages are unchanged. Two changes of structure, none of which changes what
it sends, keep its deeper queues inside the clock period. Its tag queues keep
their head word in a register, so that the input's flag compare starts at a
flop. Its packer shifts each string to the current fill in a field a word
wider before the emit decision, which then only selects among that field's
word spans.

==================================================== ============= =============
figure                                               first         drop
==================================================== ============= =============
head queue of the input memory, words                3             7
head queue of the output memory, words               6             8
pending ``sof``/``eol`` flags at the input           8             16
flags pending when the input stalls                  6             14
pending frame ends at the output                     4             8
frames of one pixel word that a stalled output       15 to 17 (17) 27 to 29 (29)
takes, ``stalled_output`` at seeds 1 to 12,
``LANES=4`` (``LANES=1``)
==================================================== ============= =============

A stalled output takes twelve more one-word frames from the drop, four
frame ends at the output and eight flags at the input. The deeper head
queues let each memory's reads run further ahead of the stage that drains
it. The drop is hardened by ``make -C flow coder VARIANT=drop``, whose
settings in ``flow/drop/coder`` take the first version's die, core and pins,
and its views come from ``make -C flow views-coder VARIANT=drop``. The test
chip manual gives its latencies.
