Partition views
===============

A hardened partition is seen at the top through three views, all made from
its routed database (``6_final.odb``), the constraints written with it
(``6_final.sdc``) and its extracted parasitics (``6_final.spef``):

========================== ==================================================
file                       content
========================== ==================================================
``BLOCK.lef``              abstract with pins and obstructions
``BLOCK_slow.lib``         timing model at the slow corner
``BLOCK_fast.lib``         timing model at the fast corner
``latency.json``           internal clock latency over port slew, both
                           corners, in the format of the specification's
                           bundle
========================== ==================================================

They are written into ``build/views/BLOCK-VARIANT/`` by::

    make -C flow/views BLOCK=tile VARIANT=full

which reads the partition's results from
``build/flow/BLOCK-VARIANT/results/asap7/BLOCK/VARIANT/``. It refuses to start
while ``build/flow/BLOCK-VARIANT.stamp`` is missing, because the partition's
flow removes that stamp when it starts a run and writes it back only at the
end, so views are never made from a layout that is being rebuilt. ``RESULTS``,
``CONFIG``, ``OUT`` and ``FLOW_STAMP`` override the results folder, the flow
configuration, the output folder and the stamp (empty to skip the test).
Each session's log is kept in ``logs/`` beside the views.

Timer sessions
--------------

Every Liberty view and every corner of the latency table is made in an
OpenROAD session of its own, with only that corner's Liberty and the block's
SPEF loaded. With several corners in one session the fast view gets the slow
corner's clock-to-output, which hides hold at the top. The Liberty files are
the lists ``SLOW_LIB_FILES`` and ``FAST_LIB_FILES`` of the partition's own flow
configuration, memory views included, as ORFS expands them.

Each session reads ``6_final.sdc`` with every ``set_driving_cell`` and
``set_input_delay`` command removed. ``write_timing_model`` counts the clock
port's driving cell into every arc of the model, and a latency table must start
from an ideal ramp. The input delays are replaced in the model session by
delays at the clock edge. The filtered copy is kept beside the views. Clocks
are propagated and their source latency is set to zero, so a latency is the
delay from the port alone.

A session stops with an error when a clock is defined on no input port, when a
port carries more than one clock, when a register clock pin has no clock, when
the clock pin of a memory is not a register clock pin (a memory view without
timing would otherwise drop out of the sinks), and when an arrival at a sink is
not from the rising edge at the port (a tree that inverts).

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` blocks every layer the block
uses over the bounding box of its shapes. That box stops short of the die edge
where the core margin holds no shape, which would leave a strip of M1 to M5
open to the top's router, so an obstruction over the whole die is added on
each of ``BLOCKED_LAYERS`` (default M1 to M5) before the abstract is written.
The partition's routing and power grid end at M5, so M6 to M9 carry no shape
in the abstract and stay free for the top's grid and the clock trunk.

Timing model
------------

The Liberty view of a corner holds three kinds of arcs on the block's pins:

================ ==============================================================
arcs             content
================ ==============================================================
clock tree path  ``min_clock_tree_path`` and ``max_clock_tree_path`` on each
                 clock port, the earliest and the latest register or memory
                 clock pin, positive unate, scalar at ``MODEL_SLEW`` (40 ps),
                 without derate
clock-to-output  two ``rising_edge`` arcs on each output, the latest and the
                 earliest delay and slew, without derate, over clock slew and
                 load
setup and hold   ``setup_rising`` and ``hold_rising`` on each data input, with
                 the block's own derate, over data slew and clock slew
================ ==============================================================

The clock-tree-path arcs are written by ``write_timing_model`` at the model
slew. The stock tree builder takes the mean of the rise and fall maximum arcs
as the macro's insertion delay and turns it into an equivalent wire length
(with ``set_debug_level CTS clustering 1`` its log prints ``sink INST/clk has
insDelay`` in wire segment units). The minimum arcs are not used by it.
OpenSTA reports the maximum arc as internal clock latency under
``report_clock_latency -include_internal_latency``.

The other arcs are measured by the session itself, because
``write_timing_model`` gives a partition at the top an optimistic hold in two
ways. It writes a single clock-to-output arc from the latest path, so a hold
check launched from the partition took the latest register and the slowest
path to the output. It also ignores ``set_timing_derate``, while the top
applies its derate to delay arcs only, so the setup and hold arcs went without
any derate on the clock and data paths inside. Its scalar arcs also held the
clock at the model slew and the data at an ideal step. The model is still
written first, for the clock-tree-path arcs and as the list of arcs to
replace. Its pins, clocks and the other kinds of arc must be the ones
described here (an arc of another kind stops the session).

Each output gets a latest and an earliest ``rising_edge`` arc. Both are tables
of the arrival and slew at the port over the clock slews of ``MODEL_SLEWS``
(5 to 320 ps, the cell library's points) and the model's own load index, taken
from ``find_timing_paths`` with the load set on every output. The earliest arc
is never above the latest. OpenSTA keeps only the first of two arcs alike in
pins, type and condition, so the earliest carries ``sdf_cond : "early"``. With
both in place the timer takes the smaller arc for hold and the larger for
setup. Neither carries the design's derate, because the top derates delay
arcs. A derate that the SDC puts on a library cell or an instance beyond the
design's is applied divided by the design's derate of the same direction and
kind, so that it still counts once the top's derate is applied (the tile's line
buffers, which have one timing view for every corner and take a 10% derate,
keep 1.10 / 1.05 late and 0.90 / 0.95 early).

Each data input with a check is given an input delay of zero at its clock's
edge. A check arc is then a fixed offset less the input's slack, the offset
being the clock's period and uncertainty. The session finds the offset from the
model's own arcs at the model slew without derate, and stops when the arcs of
one kind (setup or hold, for one clock) stand more than 0.5 ps apart from it.
With the SDC's derates applied in full, it reads the slacks at every data slew
and clock slew of ``MODEL_SLEWS`` and writes each check as a table with the
data slew as ``constrained_pin_transition`` and the clock slew as
``related_pin_transition``. The top derates no check arc, so the block's derate
stays inside it.

Note that ``write_timing_model`` leaves the semicolon off the cell's ``area``
attribute. OpenSTA and OpenROAD read the file as it is.

What the views leave out
------------------------

The views were compared with flat timing on the first chip's run
``trunk6-r1`` (``make -C flow/crosscheck boundary``, runs/views.md). Through
them, the worst hold over the paths through a partition's outputs reads up to
4.6 ps better than flat at SS and 2.2 ps at FF, and the worst setup through
its inputs up to 4.8 ps better at SS and 2.6 ps at FF. A partition's clock
arrives 2.6 to 4.6 ps earlier flat than its latency table gives at the same
port slew, because the view lumps the port's capacitance at the pin, and its
clock-to-output arcs share that error. An output with a heavy load at the top
reads up to 7.0 ps better for setup (the dmux's ``s_ready[1]`` at 16.8 fF),
since its table stands for the output buffer and the wire inside. Hold through
inputs reads 0.7 to 1.6 ps worse than flat.

A path that leaves a partition and enters the same one again gets no credit
for the clock path that the two registers share inside it, so it is timed
pessimistically. Paths inside a partition are not seen at all.

In ``half``, hold from a register on ``clk`` into a coder input is paired
through the view with the ``clk_half`` edge 750 ps before the launch, where
flat timing pairs it with the launch edge. On ``trunk6-r1`` at SS the worst
such path reads 867.18 ps through the view and 118.10 ps flat. The same path
in ``func`` agrees within 1 ps. The cause is not known, so hold from ``clk``
into the coders in ``half`` must be judged flat.

Latency table
-------------

For every clock port the table holds, at each port slew of ``SLEWS``, the
mean, smallest and largest clock arrival over the block's sinks, late and
early. The sinks are the clock pins of every register and memory that the timer
counts as a register and that the port's clock reaches. The arrival is that of
the rising edge at the port. Late figures are derated by 1.05 and early figures
by 0.95, both once, in the corner's own session, on every cell and net delay.
The port is driven by an ideal ramp (``set_input_transition``) at each slew in
turn.

============== ===================== =========================================
key            default               meaning
============== ===================== =========================================
``slew_ps``    5 10 20 30 40 60 80   port slews, ps, up to the cell
               120 160 240 320       library's maximum transition
``pin_cap_ff`` from SPEF             the port net's wire and pin capacitance,
                                     the larger of rise and fall, fF
``sinks``      from the netlist      register and memory clock pins reached
============== ===================== =========================================

Rebuilds
--------

Each view is made behind ``flow/redo.sh``, which keeps the hash of the
content of its inputs. A view is made again only when one of these changes:

=========================== ==================================================
view                        inputs
=========================== ==================================================
abstract                    database, ``abstract.tcl``, ``BLOCKED_LAYERS``
timing model of a corner    database, SDC, SPEF, the corner's Liberty files,
                            ``load.tcl``, ``liberty.tcl``, ``model.tcl``,
                            ``MODEL_SLEW``, ``MODEL_SLEWS``
latency of a corner         database, SDC, SPEF, the corner's Liberty files,
                            ``load.tcl``, ``latency.tcl``, ``SLEWS``
``latency.json``            both corners' tables, ``latency_json.tcl``
=========================== ==================================================

A view whose file has been removed is made again whatever its stamp says.

Checks
------

``make`` ends with ``check.tcl`` on every view, and a failed check fails the
target. ``tests/views/run.sh`` runs the same checks on hand-written good and
bad inputs in ``tests/cases/views/``, and builds and checks the views of every
partition whose flow has finished. It makes the first partition's views again
from a copy of its results: with every input touched no view may be remade,
and with a comment added to the SDC exactly the four timer views must be. A
guard that ignores its stamp (``redo_always.sh``) must fail that test. A fast
view written with both corners loaded (``two_corners.tcl``) must fail the
corners check, and a latency session with the memory views stripped of their
timing (``strip_timing.tcl``) must stop. Last, it places two copies of each
slow view at a small top (``cts_probe.tcl``) and requires the tree builder's
trace to show an insertion delay at both, which a view without
clock-tree-path arcs must fail. ``arcs.tcl`` times a hand-written view's
output into a register and requires the late arrival to stand 15 ps above the
early one, as its two arcs do, which a view with the latest arc alone must
fail.

=========== =================================================================
view        rule
=========== =================================================================
latency     format ``calamansi-latency 1``, the block as master, both corners
            for every port; slews in rising order and holding 5, 10, 20, 40,
            80, 160 and 320 ps; every series as long as the slews, positive
            and never falling as the slew rises; min, mean and max in order;
            early mean below late mean; slow late mean above fast; positive
            pin capacitance and sink count
lib         one library with the block's cell; on every clock port a
            positive-unate ``min_clock_tree_path`` and
            ``max_clock_tree_path`` arc with positive rise and fall values,
            min not above max; the maximum rise arc within 0.5 ps plus 1% of
            the table's late max divided by 1.05 at ``MODEL_SLEW``, and the
            minimum within the same of the early min divided by 0.95; on
            every output with a ``rising_edge`` arc exactly one latest and
            one earliest arc, the earliest ``cell_rise`` and ``cell_fall``
            nowhere above the latest
corners     every clock-to-output (``rising_edge``, latest and earliest
            apart) and clock-tree-path arc of the slow view present in the
            fast view, its first
            ``cell_rise`` value at most 0.9 times the slow one, because a
            cell at the fast corner is 1.6 to 1.9 times faster while a fast
            view made with both corners loaded keeps about the slow values
lef         no origin offset; an obstruction covering the whole macro on each
            of M1 to M5; no shape of M6, M7, M8 or M9, pin or obstruction
=========== =================================================================
