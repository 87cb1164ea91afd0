Tile partition
==============

The tile is the image pipeline partition of the test chip. It filters a pixel
stream with a 3 x 3 window of signed 8-bit coefficients and takes ``LANES``
pixels in every cycle (4 in the chip, 1 in the reduced build). Each lane has
its own nine multipliers and adder tree. Two line buffers, one
``fakeram7_256x32`` macro each, hold the two lines above the current one, so
a line is at most 256 words. A memory word holds four pixels, and with fewer
lanes only its low ``8 x LANES`` bits are used.

Function
--------

Pixel ``p(y, x)`` is at line ``y`` and column ``x`` of a frame, and lane ``i``
of word ``w`` carries column ``w x LANES + i`` in bits ``8i+7:8i`` of the
data bus. Pixels are unsigned. Coefficient ``k`` is ``cfg_coef[8k+7:8k]``
with ``k = 3r + c``, where row ``r`` 0 is the line above the centre pixel
and column ``c`` 0 is its left neighbour. Each output pixel is

.. code-block:: text

   sum(y, x) = sum over r, c of coef[3r + c] * p(y + r - 1, x + c - 1)
   out(y, x) = min(255, max(0, sum(y, x) >>> cfg_shift))

where ``>>>`` is an arithmetic shift and a pixel outside the frame reads as
zero. The first and last lines and the first and last pixel of each line
therefore see zero neighbours. Products fit in 16 bits and the sum in 20 bits,
so nothing overflows before the shift.

The output stream has the input's size and flags. Output word ``(y, w)``
carries ``m_sof`` when ``y = 0`` and ``w = 0``, and ``m_eol`` on the last word
of each line. It is computed once input word ``(y + 1, w + 1)`` has been taken,
or input word ``(y + 2, 0)`` for the last word of a line, so the output lags
the input by one line and one word.

The pixel bus has no end-of-frame flag, so the last line of a frame is flushed
when the next ``sof`` arrives. The tile then holds the ``sof`` word, inserts
one line of zero pixels as long as the previous line, and only then takes the
new frame. The flush costs one line time at the input, and the last line of the
last frame before an idle period stays inside the tile until the next frame
starts.

Every line of a frame must have the same number of words, from 1 to 256. A
frame may have any number of lines. Every line, the last included, ends with a
word flagged ``s_eol``. A frame that breaks this, or whose lines differ in
length, gives output frames of undefined number, size and pixels, but never
stops the stream, and the frames after it are exact.

Ports
-----

============== ===== ============ ==================================================
port           dir   width        meaning
============== ===== ============ ==================================================
clk            in    1            clock
rst_n          in    1            synchronous reset, active low
s_valid        in    1            input pixel bus
s_ready        out   1
s_data         in    8 x LANES    lane 0 in the low bits, leftmost
s_sof          in    1            first word of a frame
s_eol          in    1            last word of a line
m_valid        out   1            output pixel bus
m_ready        in    1
m_data         out   8 x LANES
m_sof          out   1
m_eol          out   1
cfg_coef       in    72           nine signed coefficients, row major
cfg_shift      in    4            arithmetic right shift of the sum
============== ===== ============ ==================================================

A word moves on a rising edge where ``valid`` and ``ready`` are both high.
Every output port is driven straight from a flop. Every input port is captured
by a flop, through at most the gate that qualifies a transfer (``s_valid``) or
the pop logic of the output queue (``m_ready``). There is no combinational
path from an input port to an output port.

The settings ``cfg_coef`` and ``cfg_shift`` are tied at the top and must not
change while ``rst_n`` is high. They are registered at the boundary and timed
like the buses, so the constraints carry no exception for them.

Registers and latency
---------------------

================== ========= ============================================================
stage              cycle     content
================== ========= ============================================================
port registers     1         ``in_valid``, ``in_word``, ``coef``, ``shift``, ``rst_q``
input queue        2         a head register and two words behind it, ``s_ready`` from its level
stage a            3         framing counters, the recent line buffer is read and written
stage b            4         the older line buffer is read and written with the recent word
stage c            5         the three rows of one column word, with rows outside the frame zeroed
window, stage d    6         the held column word, its left pixel, the snapshot of the window
lane products      7         nine 16-bit products a lane
lane row sums      8         three 18-bit sums a lane
lane result        9         20-bit total, shift and clamp to 8 bits
output queue       10        a head register that drives ``m_*``, and eight words behind it
================== ========= ============================================================

With no stall, ``m_valid`` rises with an output word eight cycles after the
transfer of the input word that completes its window. Stages b to the lane
result run freely once a word enters stage a. A word enters stage a only when
the output queue has an entry for it and for every word already in flight,
so the tile sustains one word a cycle while ``m_ready`` stays high. The input
queue is three words deep because ``s_ready`` is a flop and two words can be
on their way when it falls.

The recent line buffer is read and written at one address in stage a (the
previous line's word out, the current word in), and the older line buffer
likewise in stage b with the word just read from the recent one. The macro
reads first, so one access in a cycle serves both.

Reset
-----

``rst_n`` is sampled at the rising edge and registered once as ``rst_q``,
which resets the core. The handshake flops (``s_ready``, the transfer flag
behind ``s_valid`` and the valid bits of the output queue) are reset by
either, so ``s_ready`` and ``m_valid`` are low from the first edge at which
``rst_n`` is sampled low, through the cycle after the edge at which it is
first sampled high again. A word offered at the first reset edge, while
``s_ready`` still shows its old value, is discarded with the rest of the frame,
because the sender is in the same reset domain.

Reset discards the frame in progress and every word inside the tile. After
release the tile takes and drops input words until one flagged ``sof``, which
starts a new frame with no flush. The coefficients and the line buffer
contents are not reset. Lines above the first line of a frame read as zero
whatever the buffers hold.

Verification
------------

``tb/tile/run.sh`` builds the testbench with Verilator for four lanes and for
one, and runs three tests on three seeds each (18 runs). The bench compares
every output word, pixels and flags, with a reference model in the bench that
computes each window from the definition above. The first seed uses an
identity window (centre coefficient 1, shift 0), which shows any misaligned
pixel, and the other seeds random coefficients.

============ =================================================================================
test         content
============ =================================================================================
frames       frames of 1 to 8 words by 1 to 6 lines, one-word lines, a one-line frame, a
             256-word line, no stall
stalls       the same frames with random gaps on ``s_valid`` and random ``m_ready``, rates
             redrawn during the run
reset        stalls with resets of one to three cycles in mid-frame, a word offered in the
             first cycle after each, and half of them resuming in mid-frame without ``sof``
============ =================================================================================

At every edge the bench checks that ``s_ready`` and ``m_valid`` are low while
reset has been sampled and in the first cycle after it, and that an output word
is held until it is taken. An output word that leaves before its last input
word was taken is reported as unexpected. The model expects nothing across a
reset, and after each run every expected word must have left the tile.

Implementation
--------------

The tile is hardened on ASAP7 at a period of 750 ps, timed at the slow (SS)
and fast (FF) corners with a 5% derate on cells and nets and 10% on the line
buffers, whose one timing view serves every corner. Setup uncertainty is 20 ps
and hold uncertainty 10 ps. Every input and output has half a period, 375 ps,
outside the tile, counted from the mean clock arrival at the registers, so the
top can spend the other half on its own wire and register. The constraints
hold no exception.

The die is square and sized for 65% utilization. The clock pin is on the
bottom edge at 30% of the width from the left, so a mirrored copy moves it,
and ``rst_n`` sits 1.5 um to its right. The input bus is on the left edge, the
output bus on the right and the settings on the top. Signal routing and the
power grid end at M5, which leaves M6 and M7 to the top. Both line buffers are
placed upright at a third and at two thirds of the core width, each with a
channel of logic in front of its pins (all on its left edge) for the hold
buffers that a 50 ps hold requirement at every corner calls for.
