Stream mux (dmux)
=================

The dmux collects coded frames from four word buses, stores each frame whole
in one of two frame buffers, and sends stored frames out on one word bus, one
frame at a time and in the order in which they were stored. Every output word
carries the number of the input its frame came from (``m_id``). Each frame
buffer is one ``fakeram7_256x32`` macro, so a stored frame is at most 256
words. While one buffer is read out, the other is filled.

The bus protocol is the one of the test chip (see Buses in the test chip
manual): a word moves on a rising edge of ``clk`` where ``valid`` and
``ready`` are both high.

Ports
-----

============== ===== ======= ===============================================
port           dir   width   meaning
============== ===== ======= ===============================================
clk            in    1       clock
rst_n          in    1       synchronous reset, active low
s_valid        in    4       input ``i`` uses bit ``i`` of each ``s_*`` port
s_ready        out   4
s_data         in    128     input ``i`` on bits ``32*i+31`` to ``32*i``
s_first        in    4       first word of a frame
s_last         in    4       last word of a frame
s_flush        in    4       drop the partial frame of an input
m_valid        out   1       output word bus
m_ready        in    1
m_data         out   32
m_id           out   2       input the frame came from
m_first        out   1       first word of a frame
m_last         out   1       last word of a frame
============== ===== ======= ===============================================

The ports are the same at every value of the parameter ``LANES``. The dmux has
no static settings, so no port is constrained as a false path.

Every input port feeds a register at the boundary and every output port is
driven by one. Two inputs also reach a few gates ahead of their registers.
``m_ready`` selects the next value of the output register and of its skid
register, because a valid/ready bus whose ready is only registered cannot
move a word every cycle. ``rst_n`` clears ``s_ready`` and ``m_valid`` directly,
as described under Reset.

Operation
---------

Input staging
~~~~~~~~~~~~~

Each input has its own boundary registers and a staging queue. A frame opens
on a word flagged ``s_first`` and ends on the word flagged ``s_last`` or on its
256th word, whichever comes first. Words that arrive outside a frame are
dropped, which covers the words after reset or a flush up to the next first
word. A word flagged ``s_first`` inside a frame is stored as an ordinary word.

``s_ready`` is registered, so it is computed one cycle ahead under the
assumption that a word arrives at every edge and none leaves the queue. The
queue must hold the words already in it, the word in the boundary register and
the word that arrives while ``s_ready`` is still high. A granted input then
needs four entries to move one word a cycle, because one word normally sits in
the queue while the next two are on their way.

========= ============== ===============================================
LANES     staging words  use
========= ============== ===============================================
1         4              reduced chip, the least for full rate
2 and up  8              full chip, four more words of slack for a
                         coder that waits for its grant
========= ============== ===============================================

Arbitration and frame buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arbiter grants one input a frame at a time, round robin, starting after
the input granted last. It grants only when the buffer next in turn is empty
and an input has a staged word. The granted input's words are written to that
buffer at one word a cycle through a write register. When the frame's end is
written, the buffer is marked full with the frame's length and input number,
and filling moves to the other buffer. The grant passes on two cycles after
the end word leaves the queue. An input that stops in mid-frame keeps the
grant until its frame ends or it is flushed, and the other inputs wait.

The read side drains the buffer whose turn it is as soon as it is full. Since
the buffers are filled and drained in turn, frames leave in the order they
were stored. A buffer is freed when its last address is issued. Reads are
issued only while the four-entry output queue has room for every read in
flight. The output register and its skid register follow the queue, so the
output moves one word a cycle while ``m_ready`` is high.

Latency
~~~~~~~

================================================ ==========================
event                                            cycles
================================================ ==========================
frame's last word accepted to its first word on  7
``m_valid``, both buffers empty and idle
idle cycles on ``m_valid`` between two frames    1
filled from staged words, ``m_ready`` high
words out per cycle within a frame               1
================================================ ==========================

A frame is sent only once it is stored whole, so its last word is accepted
before its first word is sent.

Long frames
~~~~~~~~~~~

A frame of more than 256 words is stored as its first 256 words, and the
256th word is sent with ``m_last``. The rest of the frame is dropped, up to
and including its ``s_last`` word, and the input then waits for its next first
word like an input after reset. A word flagged ``s_first`` in the dropped rest
opens a new frame.

Flush
~~~~~

While ``s_flush[i]`` is sampled high, input ``i`` drops the word accepted at
that edge and every staged word after the end of its last complete frame. A
frame whose end word was accepted before the flush is kept, whether it is
still staged or already stored. If the granted input is flushed before the
end of its frame is staged, the partial frame in the buffer is abandoned and
the grant passes on. Otherwise the granted input pauses for the cycle of the
flush, so that a flush never meets a read of the same staging queue. A flush sampled at one edge holds ``s_ready[i]`` low in
the cycle after the next edge. A flush sampled at an edge that samples
``rst_n`` low, or at the next edge, has no effect. After a flush the input
waits for a word flagged ``s_first``.

Reset
-----

``rst_n`` is sampled on the rising edge of ``clk`` and registered once, so the
internal reset acts one edge after it is sampled. Every frame in progress is
lost, staged or stored, and the arbiter, both buffers and the output queue are
emptied. Memory contents are not cleared.

``s_ready`` and ``m_valid`` are cleared at the first edge that samples
``rst_n`` low. They stay low in every cycle after an edge that samples it low,
and in the cycle after the first edge that samples it high again. A word offered at the first edge that samples
``rst_n`` low can still be taken, because the flops that drive the ports have
not yet been reset, and it is lost with the rest. The top holds the dmux and
its own bus stages in one reset domain, so nothing is delivered twice. After
release every input starts with a word flagged ``s_first``.

Registers
---------

============================= ======== ===================================
register                      reset    content
============================= ======== ===================================
boundary, per input           valid 0  ``s_*`` as sampled, and whether
                                       ``s_ready`` was high
staging queue, per input      empty    word and end flag
framing, per input            closed   in-frame flag and word count
arbiter                       idle     grant, fill buffer, write address
write register                empty    word, address, end, input
buffer state, per buffer      empty    full flag, length, input
read side                     buffer 0 read address and read in flight
output queue                  empty    four words with tags
output and skid registers     empty    ``m_*``
============================= ======== ===================================

Implementation
--------------

The partition is hardened at ``LANES=4`` (full) and ``LANES=1`` (reduced) by
the flow in ``flow/dmux``, at both corners and about 65% utilization. Its
signal routing and power grid end at M5.

The clock ``clk`` enters on the bottom edge at 30% of the width from the left,
with ``rst_n`` beside it, so a mirrored copy moves both. The input buses are
on the left edge and the output bus on the right. The two frame buffers stand
back to back near the middle of the core, the first as drawn and the second
mirrored, so that each has its pins, which are all on one side of the macro,
facing open rows where hold buffers can be placed.

The constraints give the clock and half a period of input and output delay on
every registered port, counted from the mean clock arrival at the registers.
The period is set in ``flow/dmux/constraint.sdc`` and recorded with the run
that chose it in ``runs/dmux.md``.

Verification
------------

``tb/dmux/run.sh`` builds the testbench at ``LANES=4`` and ``LANES=1``, for
this version and for the netlist drop, and runs seven tests on each. The bench keeps its own model of every input (framing,
cut, flush and reset), checks every output word, its tags and its frame
length against it, and checks that every stored frame comes out and that every
input delivers frames. It checks
that ``s_ready`` and ``m_valid`` are low in reset, and offers words in the
first cycle after release.

========== ===================================================================
test       traffic
========== ===================================================================
smoke      frames of 1 to 12 words, no stalls
stalls     senders idle 60% and the receiver 70% of cycles, stray words
reset      up to eight resets of 1 to 6 cycles during traffic
flush      flushes of 1 to 3 cycles, stray words
long       frames of 253 to 296 words among short ones
workload   all of the above at lower rates
depth      directed: the frame latency, the words that an input takes while
           no buffer is free, and the one-word frames that a stalled output
           takes, each against the figure of the version built
========== ===================================================================

Frame order across inputs is not checked, only the order within each input.
The depth test drives its inputs and reads the outputs at the falling edge,
because a netlist's buffered clock makes a read at the rising edge race the
design's own registers.

Netlist drop
------------

The netlist drop (``rtl/drop/dmux/dmux.sv`` with the same ``dmux_input``)
keeps every port, the footprint, the power pins and every pin but ``clk``.
It adds two features.

- A pop stage between the staging queues and the write register registers
  the head word of every input, so that the grant selects among registers
  and not behind the staging read. A frame reaches its buffer one cycle
  later.
- The output queue holds 16 words in place of 4, so that a stalled output
  takes a short frame whole and frees its buffer for the next.

================================================ ============ ============
figure, ``LANES=4`` (``LANES=1``)                first        drop
================================================ ============ ============
frame's last word accepted to ``m_valid`` rising 7 cycles     8 cycles
idle cycles on ``m_valid`` between two frames    1            1 or 2
filled from staged words, ``m_ready`` high
words that an input takes while no buffer is     8 (4)        8 (4)
free
one-word frames that a stalled output takes      16 (12)      28 (24)
``clk`` on the bottom edge, from the left        30%          95%
================================================ ============ ============

The drop is hardened by ``make -C flow dmux VARIANT=drop``, whose settings in
``flow/drop/dmux`` take the first version's die and core and place every bus
pin and ``rst_n`` where the first version's flow put them. Its views come
from ``make -C flow views-dmux VARIANT=drop``, whose check holds the abstract
to the first version's size, pins and power with only ``clk`` moved along
its edge. The test chip manual gives its latencies.
