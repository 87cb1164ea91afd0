calamansi Tcl package
=====================

The ``calamansi`` package runs inside OpenROAD. It exports the placed top as
the bundle that the engine reads, replays the engine's change list into the
database, routes the trunk on the engine's guides and checks the result, and
measures the routed and extracted top. The formats it writes and reads are
those of the specification (doc/spec.rst).

.. code-block:: tcl

   lappend auto_path $repo/tcl
   package require calamansi

Work that needs the timer with one set of constraints (tracing the clock
network of a mode, measuring one mode at one corner, extracting sample wires)
runs in a fresh OpenROAD process started by the command, with two threads.
The caller's session is never given a second SDC or a second corner. Each
child's job, result and log lie in a ``scratch`` or ``sessions`` folder under
the command's output while it runs, and the log is named in the error when a
child fails.

Every command stops with a Tcl error that starts with its own name on bad
input: a missing file, corner, mode or port, an unknown option, a line it
cannot read. Under ``openroad -exit`` the error makes the process exit with
status 1.

Flow
----

=========== ================================== ===========================
step        command                            output
=========== ================================== ===========================
export      ``calamansi::export``              bundle folder
build       ``calamansi-cts build``            changes.txt, tree.json
apply       ``calamansi::apply``               new database
repair      the flow's post-CTS repair         repaired database
route       ``calamansi::route_with_guides``   routed database
check       ``calamansi::check_guides``        pass or error
extraction  ``extract_parasitics``             SPEF
measure     ``calamansi::measure``             measure.json, measure.txt
=========== ================================== ===========================

Routing follows one order, because ``read_guides`` drops the guides of every
net missing from its file and ``global_route`` starts from scratch:

#. ``global_route`` routes every net;
#. ``write_guides`` writes the router's guides;
#. ``calamansi::merge_guides`` replaces the trunk nets' entries with the
   engine's guides from ``tree.json``;
#. ``read_guides`` reads the merged file back;
#. ``detailed_route``.

``calamansi::route_with_guides`` runs exactly these five steps.

calamansi::export
-----------------

Writes the bundle of the loaded, placed database into a new folder. The
database is written once to a scratch file for the child sessions and is not
changed. The folder is first written as ``DIR.partial`` and renamed when
every file is complete, so a failed export leaves no bundle, only
``DIR.partial`` with the child sessions' logs.

===================== ========== ==============================================
option                default    meaning
===================== ========== ==============================================
``-out``              required   bundle folder, which must not exist
``-modes``            required   pairs of mode name and SDC file
``-liberty``          required   dict of corner to Liberty files, corners
                                 ``slow``, ``fast`` and ``typical``
``-latency``          required   latency files of the partition masters, merged
``-lefs``             required   technology LEF first, then cell, memory and
                                 partition LEFs
``-rc_rules``         required   the extractor's rules file
``-buffers``          required   masters the engine may place
``-root``             traced     clock root port
``-derate``           0.05       derate of each corner, written as 0.95 and 1.05
``-trunk_layers``     M4 to M7   layers the trunk may use
``-wide_widths``      1          width-table entries offered above the default
``-rc_neighbours``    none       ``none`` calibrates RC on lone sample wires,
                                 ``spacing`` with a neighbour each side at
                                 the width's spacing
``-rc_cap_scale``     1.0        factor on the sampled capacitance, for the
                                 coupling of a routed chip's neighbours; one
                                 number, or layer and factor pairs that cover
                                 every trunk layer
``-leaf_rc_scale``    none       resistance and capacitance factors on the
                                 wire of register leaf nets, written into
                                 ``rc.json`` as each corner's ``leaf``
``-prefix``           ``ctr_``   name prefix of trunk objects
``-dont_touch``       flagged    held nets; default the nets marked dont-touch
``-register_slew_ps`` 60         limit of the register clock-slew check
``-bound_fraction``   0.03       skew bound as a fraction of the period
===================== ========== ==============================================

The clock network of each mode is traced by the timer in its own session with
the slow corner's Liberty and that mode's SDC, from the root port through
every combinational cell. An arc of a clock-logic cell is active in a mode
when the timer does not disable it by a constant and a clock of the mode
reaches its input, or its input lies on the source path of a generated clock.
A register whose output leads to a generated clock's source pin (a divider)
is a clock-logic cell with its clock-to-output arc active. A pin is a
``partition`` sink when its master has a latency table, a ``logic`` sink when
it is an input of a clock-logic cell, and a ``register`` sink otherwise (a
register, a memory without a latency table or an output port). The SDC of
each mode is written back by ``write_sdc`` as the timer read it, and its
generated clocks are taken from there.

Liberty files are copied uncompressed when they hold a buffer, a clock-logic
cell, a register sink or a partition view, and the export stops when a corner
lacks one of them. Each corner's ``max_transition_ps`` is the smallest limit
that the buffers' Liberty or any mode's ``set_max_transition`` gives, and
``max_capacitance_ff`` the largest buffer output limit unless an SDC sets a
smaller one. The engine checks each pin against its own Liberty limit.

The gcell grid is the block's own when it has one, else the grid the global
router will make: 15 track pitches of the second routing layer, counted from
the die origin. ``route_with_guides -bundle`` compares it with the router's
grid after global routing and stops on a difference.

``rc.json`` comes from sample wires measured by the extractor in a scratch
session (runs/rc-calibration.md). The widths of each trunk layer are its
default width and the next entries of its ``LEF58_WIDTHTABLE``, because a
double width is not a legal width on ASAP7. Both corners carry the same
figures, since ASAP7 has one extraction rule set. The samples' figures are
also written to ``rc_calibration.txt`` in the bundle.

A partition placed in a rotation other than N, S, FN or FS, a latency table
without the 10, 20, 40, 80 and 160 ps slew points, a mode with more than one
master clock or modes with different periods stop the export.

calamansi::apply
----------------

Replays a change list into the loaded database and writes the result to a new
file.

=============== ========== ==================================================
option          default    meaning
=============== ========== ==================================================
``-changes``    required   change list
``-out``        required   new database, which must not exist
``-prefix``     ``ctr_``   prefix of new, resized and removed objects
=============== ========== ==================================================

Every line is checked against the database and the lines before it before
anything changes: the header and the ``end`` count, the design name, that new
names and rules carry the prefix and are not yet present and that removed ones
are, masters (core cells only), pins, layers, integer coordinates, that a
rule gives every routing layer from M1 up to its highest, that a pin is
detached before it is attached again, that guide rectangles lie in the die on
gcell boundaries, and that every new or resized cell lies on the sites of one
row with the row's orientation, clear of placed cells, macros, hard placement
blockages and the other new cells. Only then are the lines applied, and the
database is written once at the end.

New cells are placed FIXED at their lower-left corner, new nets get signal type
CLOCK, and ``guide`` lines become the net's database guides. A rule must give
every routing layer up to its highest, because the detailed router crashed
writing a rule's net on a layer that the rule lacked.

A check failure leaves the session's database as it was. A failure while
applying, which the checks are there to prevent, leaves the session's
database changed and writes nothing, because the database journal does not
undo a created non-default rule; such a session must be discarded.

calamansi::merge_guides
-----------------------

============ ========== ==================================================
option       default    meaning
============ ========== ==================================================
``-router``  required   guide file written by ``write_guides``
``-tree``    required   the engine's ``tree.json``
``-out``     required   merged guide file
============ ========== ==================================================

The trunk nets are the nets of the tree's edges, and a net's guides are the
union of its edges' guides. Each trunk net's entry in the router's file is
replaced, trunk nets that the router left out are added, and every other net
is copied unchanged.

calamansi::route_with_guides
----------------------------

=========================== ========== =======================================
option                      default    meaning
=========================== ========== =======================================
``-tree``                   required   the engine's ``tree.json``
``-work``                   required   folder of router.guide and merged.guide
``-bundle``                 none       bundle whose gcell grid must match
``-global_route_args``      none       extra options of ``global_route``
``-detailed_route_args``    none       extra options of ``detailed_route``
=========================== ========== =======================================

Routing layers, layer adjustments and the thread count are set by the caller
beforehand, as in any flow script.

calamansi::check_guides
-----------------------

Checks the routed database in the session after detailed routing.

================ ========== ==================================================
option           default    meaning
================ ========== ==================================================
``-tree``        required   the engine's ``tree.json``
``-tolerance``   0.10       allowed length error as a fraction
``-dont_touch``  none       DEF holding the held nets' start, for example the
                            bundle's ``floorplan.def``
``-nets``        flagged    held nets to compare
``-report``      none       file for the per-net table
================ ========== ==================================================

Every wire segment of a trunk net is sampled at half a gcell and must lie in a
guide rectangle on its own layer, except within one gcell of one of the net's
pins, where the router may leave the guides to reach the pin. The net's
routed length (the sum of its segments) must be within the tolerance of the
sum of its edges' ``length_dbu``. The routed wires of each held net, as a DEF
dump of the session shows them, must equal those in the start DEF, read from
its ``NETS`` and ``SPECIALNETS`` sections alike, because a held net that the
flow has made special is written under ``SPECIALNETS``. A refinement round is
checked against the frozen placement's DEF, since a bundle exported from a
repaired database holds no routed wires. Any
failure raises an error that lists each failing net with its first point
outside the guides.

calamansi::measure
------------------

Measures a routed database with its extracted SPEF. The database is not
loaded in the caller's session.

=================== ========== =================================================
option              default    meaning
=================== ========== =================================================
``-odb``            required   routed database
``-spef``           required   dict of corner to SPEF
``-modes``          required   pairs of mode name and SDC file
``-latency``        required   the bundle's ``latency.json``
``-liberty``        required   dict of corner to Liberty files
``-out``            required   folder of measure.json and measure.txt
``-drc``            none       the detailed router's report
``-derate``         0.05       derate of each view
``-corners``        slow fast  corners measured
``-bound_fraction`` 0.03       skew bound as a fraction of the period
``-clock_network``  none       the bundle's ``clock_network.json``, whose
                               clock-logic cells are left out of the register
                               window
=================== ========== =================================================

Each mode at each corner is measured in a fresh session that reads only that
corner's Liberty and SPEF, that mode's SDC and the database, with
``set_timing_derate -early 0.95`` and ``-late 1.05``. The sessions run side
by side, and every one is waited for before a failed one is reported. In each
session, every partition
clock port must be on the clock network traced as for the export. A port's
clock arrival and slew are the timer's rising arrival and slew at the pin, the
latest for the late view and the earliest for the early one. Its latency is
the partition's mean latency of that view, interpolated at that slew, and the
measurement stops when the slew lies outside the table. Ports that no clock
reaches in a mode are left out of that mode's figures.

The stage count of a port is the number of cells on its path to the root,
following each cell's active arc, so the divider's clock-to-output arc counts.
A clock net is a trunk net when its fanout cone, through buffers and
inverters, holds a partition port or an input of another cell, and a leaf net
otherwise. Capacitance is taken at the first corner over the union of the
modes' networks, a net counting as trunk when it is trunk in any mode: the
extracted wire capacitance and the load pin capacitance. Max-transition and
max-capacitance violations come from ``report_check_types -violators`` and
count when the pin is on a trunk net. Setup and hold WNS and TNS are the
timer's worst and total slack. The register window is the earliest, mean and
latest of the timer's rising arrivals (latest for the late view, earliest for
the early one) at every register clock pin of the top that a clock reaches in
the mode, the clock-logic cells named by ``-clock_network`` left out, because
a divider flop is clocked in ``func`` too but feeds no port. The router's DRC count is the number of
``violation type`` entries in its report, and any other line that is not a
source, box or comment line stops the measurement.

``measure.json`` follows the layout of the specification, with
``within_bound`` added to each skew entry. Its key ``register_arrivals`` lists
the arrival of every register of the window at each mode, corner and view,
which refinement takes to correct the register trees. ``measure.txt`` gives
the same figures as tables, the registers' window only.

The sessions of one measurement run side by side unless
``calamansi::sessions`` is set to a positive count, which caps how many run
at once. Each session loads the whole database, so the flow sets it from
``TRUNK_SESSIONS`` where memory is short.

Tests
-----

``tests/tcl/run.sh`` builds the mini top and runs every command on it, in
in 79 s on two cores (run at commit 608bf4c). It prints one line per check and
``N passed, N failed``, and exits non-zero on a failure. It deletes
``build/tcl/mini`` first, so no result of an earlier run can pass.

The mini top (``tests/cases/mini``) is a 150 x 120 um ASAP7 top with four
``fakeram7_256x32`` macros standing in for partitions (``u_part0`` and
``u_part1`` placed FN, ``u_part2`` N and ``u_part3`` S), a divide-by-two flop
with its buffer, an AO22 clock mux selected by ``mode_half``, 24 registers,
a placement and a routing blockage on M4 and M5 across the left channel, and
the dont-touch net ``hold_in``, a fixed M5 wire from the bottom to the top
edge. ``func.sdc`` and ``half.sdc`` hold ``mode_half`` at 0 and 1, and
``half.sdc`` defines ``clk_half`` on ``u_div_buf/Y``. The macros' latency
tables in ``latency_made_up.json`` are made up: they are well formed but
describe no real partition.

============================= =============================================
check                         passes when
============================= =============================================
build                         the mini top is placed and written
export, bundle                every bundle file and manifest key is present,
                              Liberty is uncompressed, the mux arcs are A1
                              in func and B1 in half, clk_half divides by 2
export_missing_corner         an export without typical Liberty fails
export_two_clocks             an export whose func SDC adds a second master
                              clock on ``din[0]`` fails, naming the command
apply, applied                four buffers are FIXED and connected, the rule
                              is assigned, placement is legal, and a DEF dump
                              shows the rule
resize                        a ``resize`` line swaps a placed trunk buffer's
                              master and the placement stays legal
apply_bad_unchanged           a list whose last line clashes is rejected and
                              the DEF dump, rules included, is unchanged
apply_bad_exit, _output       the same list in its own process exits 1 and
                              writes no database
route                         route_with_guides routes, the gcell grid
                              matches the bundle's, check_guides passes and
                              hold_in is unchanged
moved_guide                   check_guides fails on a tree whose guide for
                              ctr_clk_2 is moved four gcells
extract, measure,             measure.json has 8 scenarios of 4 ports, stage
measure_figures               counts 1 and 2 in func and 1 and 4 in half, 8
                              trunk nets and no DRC, and each scenario's
                              register arrivals give its window's count,
                              earliest, mean and latest
measure_missing_corner        a measurement without a fast SPEF fails
measure_broken_session        a fast SPEF that does not parse fails both fast
                              sessions, and the error names them
============================= =============================================

The stand-in change list (``changes_good.txt``) and tree (``tree.json``)
are hand-written: one BUFx4 in front of each macro, a rule of default
widths at 0.072 um spacing on one net, and guides on the router's gcell grid.
The mini top's trunk is not balanced, so its skews (115 to 234 ps in the run
at commit 608bf4c) say nothing about the engine.
