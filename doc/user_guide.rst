calamansi-cts user guide
========================

calamansi-cts builds the top-level clock trunk of a chip made of hardened
partitions. It takes over from the stock tree builder after the partitions and
the top-level cells are placed and before top-level routing. A Tcl package
inside OpenROAD exports the placed top as a bundle, the engine
``calamansi-cts`` builds a trunk from the bundle that holds every partition's
clock arrival, internal latency included, inside the skew bound at the slow
and fast corners in every mode, and the Tcl package replays the engine's
change list into the database. The flow then repairs, routes the trunk on the
engine's guides, extracts and measures. One refinement round can follow,
which corrects the trunk against the measured arrivals.

The formats and figures are defined in the specification (doc/spec.rst), the
Tcl commands in the Tcl package reference (doc/tcl.rst) and the engine's
library in doc/engine.rst. This guide says how to run the tool on a chip and
what to do when it stops. The reduced chip of doc/chip.rst is the worked
example throughout, and the record of following this guide from a clean clone
is the run record "User guide followed from a clean clone" (runs/user-guide.md).

Inputs
------

The tool needs the following before it runs.

================================ ================================================ ==========================================
input                            requirement                                      reduced chip
================================ ================================================ ==========================================
placed top database              partitions, clock-logic cells, registers and     ``build/chip/reduced/3_place.odb`` from
                                 macros placed, rows, tracks and the power grid   ``make -C flow/chip place``
                                 in, dont-touch nets routed, no clock tree
partition abstracts              one LEF macro per partition master with its      ``build/views/BLOCK-reduced/BLOCK.lef``
                                 pins and obstructions on the layers the
                                 partition uses, the trunk's upper layers left
                                 free
latency tables                   ``latency.json`` of each partition master, from  ``build/views/BLOCK-reduced/latency.json``
                                 its own routed tree and SPEF, both corners,
                                 early and late, at 10, 20, 40, 80 and 160 ps
                                 of port slew at least
partition timing views           a Liberty view per corner                        ``BLOCK_slow.lib``, ``BLOCK_fast.lib``
Liberty of the top               slow, fast and typical corners: buffers,         the platform's NLDM files and
                                 inverters, clock-logic cells, registers and      ``fakeram7_256x32.lib``
                                 memories
extraction rules                 the extractor's rules file                       ``$FLOW_HOME/platforms/asap7/rcx_patterns.rules``
mode constraints                 one SDC per mode, each with one master clock,    ``flow/chip/func.sdc``, ``flow/chip/half.sdc``
                                 every mode at the same period, and a second
                                 clock only as a ``-divide_by`` generated clock
buffer list                      the masters the engine may place, smallest       ``BUFx4`` to ``BUFx16f`` (flow/trunk/setup.tcl)
                                 first
================================ ================================================ ==========================================

The partition views are made by ``make -C flow/views`` from each partition's
routed results, as doc/views.rst describes. A latency table must come from
the routed partition with an ideal ramp on its clock port, because the
partition's first clock buffer slows with the port slew that the trunk
delivers, and the engine and the measurement read the table at that slew.

The floorplan must meet these conditions. The tool stops on a rotated
partition, a second clock root or master clock, abutted partitions and a
channel with no free site where the trunk needs a buffer.

* every partition is placed N, S, FN or FS (mirrored copies are supported,
  rotated ones are not);
* one clock root port feeds the whole network, and every mode has one master
  clock at one period;
* the clock-logic cells (divider, mux) are placed and held, and the mode's
  case analysis selects one arc of each mux;
* partitions do not abut, and the channels between them hold free row sites
  for buffers.

Setting up
----------

======================= ==================================================
tool                    use
======================= ==================================================
OpenROAD                export, apply, repair, routing, extraction,
                        measurement (26Q2 was used)
ORFS with ASAP7         ``FLOW_HOME`` must point at its ``flow`` folder
Yosys                   synthesis of the partitions and the top
Rust toolchain          the engine, cargo 1.85 or later
tclsh with tcllib       the geometry script and the views' checks
python3                 ``tests/e2e/compare.py``, the pictures
======================= ==================================================

Every command below runs from the checkout's root with ``FLOW_HOME`` set. The
flow needs no file in HOME. Where HOME is empty and the Rust toolchain comes
from rustup, ``RUSTUP_HOME`` must name the toolchain's folder, and
``CARGO_HOME`` a writable folder (``build/cargo-home`` will do), because cargo
fetches ``serde`` and ``serde_json`` on the first build. Set ``TMPDIR`` to
the system's own short temporary folder and ``TERM`` (``xterm``), as
``.ci/run`` does, because Yosys's ABC hangs when TERM is unset or dumb and
TMPDIR is long.

The engine is built into ``build/engine`` by::

    make -C flow/trunk engine

which gives ``build/engine/release/calamansi-cts``. The trunk targets build
it on their own, so this step is needed only to run the engine by hand.

A flow script loads the Tcl package with:

.. code-block:: tcl

   lappend auto_path $repo/tcl
   package require calamansi

The reduced chip, step by step
------------------------------

The reduced chip has small partitions and one column of each kind: two
tiles (both placed FN), two coders and one dmux on a die of 183.4 by 146.3
um, period 750 ps, bound B = 22.5 ps. Each step below is
one make target. ``CORES`` is the thread count of the OpenROAD runs that
take it, and the routed runs need a few GB of memory each.

========================== ===================================================== ============================================
step                       command                                               output in ``build/``
========================== ===================================================== ============================================
partitions                 ``make -C flow partitions VARIANT=reduced CORES=4``   ``flow/BLOCK-reduced/``
views                      ``make -C flow views VARIANT=reduced``                ``views/BLOCK-reduced/``
placement                  ``make -C flow/chip place ARR=reduced CORES=4``       ``chip/reduced/3_place.odb``
pin check                  ``make -C flow/chip pin-check ARR=reduced``           verdict on the terminal
export                     ``make -C flow/trunk bundle ARR=reduced``             ``chip/reduced/bundle/``
bundle check               ``build/engine/release/calamansi-cts check``          summary on the terminal
                           ``--bundle build/chip/reduced/bundle``
build to measure           ``make -C flow/trunk trunk ARR=reduced RUN=trunk      ``chip/reduced/trunk/``
                           CORES=4``
guide check                ``make -C flow/trunk check-trunk ARR=reduced          ``chip/reduced/trunk/guides.txt``
                           RUN=trunk``
refinement round           ``make -C flow/trunk refine ARR=reduced RUN=trunk     ``chip/reduced/trunk-r1/``
                           ROUND=1 CORES=4``
its guide check            ``make -C flow/trunk check-refine ARR=reduced         ``chip/reduced/trunk-r1/guides.txt``
                           RUN=trunk ROUND=1``
stock baseline             ``make -C flow/chip baseline ARR=reduced RUN=base     ``chip/reduced/base/``
                           CORES=4``
its measurement            ``make -C flow/trunk measure-base ARR=reduced         ``chip/reduced/base/measure/``
                           BASE=base``
bars                       ``python3 tests/e2e/compare.py``                      verdict on the terminal
                           ``build/chip/reduced/base/measure/measure.json``
                           ``build/chip/reduced/trunk-r1/measure/measure.json``
                           ``--noise-ps 0``
========================== ===================================================== ============================================

The wall time of each step in a clean clone is given in the run record. The
partitions take the longest from scratch, 1,106 to 1,434 s each on one
thread in the CI time record (runs/ci-time.md). Every stage is redone only when the content of its inputs changed,
and its stamp holds content only, so the partitions, views and placement of
another checkout can be copied into ``build/`` and are found current::

    mkdir -p build/flow build/views
    cp -a OTHER/build/flow/BLOCK-reduced OTHER/build/flow/BLOCK-reduced.stamp build/flow/
    cp -a OTHER/build/views/BLOCK-reduced build/views/

The views' make still checks every view against its stamps and rebuilds one
whose stamp is missing, which takes seconds.

Partitions and views
~~~~~~~~~~~~~~~~~~~~

``make -C flow partitions`` runs the stock ORFS flow on tile, coder and dmux
(``flow/BLOCK/config.mk``), routing and power grid ending at M5.
``make -C flow views`` then writes each partition's abstract, Liberty views
and latency table and checks them (doc/views.rst). A partition's views must be
rebuilt whenever the partition is, and the chip's placement follows them.

Placement
~~~~~~~~~

``make -C flow/chip place`` first runs ``flow/chip/geometry.tcl``
(``flow/chip/geometry_reduced.tcl`` for the reduced chip), which
derives the die and the partition sites from the abstracts, and then the
ORFS flow to placement with the partitions as black boxes. The result is
``3_place.odb`` with the held nets already routed. This is the frozen
placement that both the trunk and the stock baseline start from.

Export
~~~~~~

``make -C flow/trunk bundle`` runs ``flow/trunk/export.tcl``, which reads the
placed database and calls ``calamansi::export`` with the platform's Liberty
for each corner, the partitions' views and latency tables, both SDCs, the
LEF files, the extraction rules and the buffer list:

.. code-block:: tcl

   read_db $placed
   calamansi::export -out $bundle -modes {func func.sdc half half.sdc} \
     -liberty $liberty -latency $latency -lefs $lefs \
     -rc_rules $platform/rcx_patterns.rules -buffers $buffers -rc_cap_scale 1.3

``-liberty`` is a dict of the corners ``slow``, ``fast`` and ``typical`` to
their files, and ``-lefs`` starts with the technology LEF. The export traces
the clock network of each mode in a child session, copies the Liberty it
needs, calibrates ``rc.json`` on sample wires and writes the bundle
(doc/spec.rst lists its files). ``-rc_cap_scale 1.3`` adds the coupling of a
routed chip's neighbours to the lone sample wire, from the reduced chip's
extracted trunk nets (runs/engine-reduced.md). Every option is in doc/tcl.rst.

``calamansi-cts check`` reads the bundle with every check of a build and
prints a summary. On the reduced chip, in the clean-clone run of
runs/user-guide.md, it gave::

    bundle of chip: 2 corners, 2 modes, 7 partitions, sinks: 7 partition ports, 6 clock-logic inputs, 1174 registers
    partition u_coder0 (coder) at 168816 96144 N
    ...
    partition u_tile1 (tile) at 19994 20832 FN
    ...
    gcell grid 508 x 301, 10 routing layers, 1631711 free row sites, buffers BUFx4_ASAP7_75t_R ... BUFx16f_ASAP7_75t_R
    M4: 61.8% of gcells free, 0.6% partly free, 37.6% blocked
    M5: 53.3% of gcells free, 10.0% partly free, 36.7% blocked
    M6: 76.7% of gcells free, 18.3% partly free, 5.0% blocked
    M7: 83.4% of gcells free, 13.1% partly free, 3.5% blocked

A partition count, sink count or orientation that differs from the floorplan,
or a trunk layer that is mostly blocked, is best found here.

Build, apply and repair
~~~~~~~~~~~~~~~~~~~~~~~

``make -C flow/trunk trunk`` runs the engine and then the post-placement flow
``flow/chip/finish.tcl`` with two hooks of the trunk flow, and measures the
result. The engine step is::

    calamansi-cts build --bundle build/chip/reduced/bundle --out build/chip/reduced/trunk/engine

It writes ``changes.txt``, ``tree.json``, ``report.json`` and ``report.txt``
into a new folder. The make target stops when the engine exits 2 and goes on
when it exits 1 (a bar of the build missed), so that the miss can be measured.

In ``finish.tcl`` the hook ``flow/trunk/cts_hook.tcl`` takes the place of
``clock_tree_synthesis``:

.. code-block:: tcl

   calamansi::apply -changes $changes -out $out/4_0_trunk.odb
   set_wire_rc -clock -resistance $r -capacitance $c
   set_dont_touch [get_nets ctr_*]
   set_dont_touch [get_cells ctr_*]

``calamansi::apply`` checks every line of the change list against the
database before it changes anything and writes the result to a new database.
The clock wire figures are the bundle's own for the layers that the engine
used, weighted by length, because the platform's average has nearly three
times the resistance. The trunk's cells and nets are held through repair,
since the repair steps would otherwise resize and rebuffer them. The repair
then runs as in the stock flow, in both modes (doc/spec.rst, Flow).

Route with the guides
~~~~~~~~~~~~~~~~~~~~~

``read_guides`` drops the guides of every net missing from its file and
``global_route`` starts from scratch, so the order is fixed:

.. code-block:: tcl

   global_route
   write_guides $out/5_1_route.guide
   calamansi::merge_guides -router $out/5_1_route.guide -tree $tree -out $out/5_1_merged.guide
   read_guides $out/5_1_merged.guide
   detailed_route

``finish.tcl`` runs the first two after its repair on global-route
parasitics, and the hook ``flow/trunk/guide_hook.tcl`` the merge and the
read. A flow without repair after global routing can call
``calamansi::route_with_guides -tree $tree -work $folder -bundle $bundle``,
which runs the five steps and also compares the router's gcell grid with the
bundle's. Extraction follows detailed routing. ASAP7 has one set of
extraction rules, so ``slow.spef`` and ``fast.spef`` hold the same figures.

Measure
~~~~~~~

``flow/trunk/measure.tcl`` calls ``calamansi::measure`` on ``6_final.odb``
with both SPEF files, both SDCs, the bundle's ``latency.json`` and the
Liberty of each corner:

.. code-block:: tcl

   calamansi::measure -odb $run/6_final.odb -spef [list slow $run/slow.spef fast $run/fast.spef] \
     -modes $modes -latency $bundle/latency.json -liberty $liberty \
     -out $run/measure -drc $run/5_2_route_drc.rpt

It starts one fresh OpenROAD process for each mode and corner, each with only
that corner loaded, and writes ``measure.json`` and ``measure.txt``. The
figures are defined in doc/spec.rst (Measurement).

Check
~~~~~

``make -C flow/trunk check-trunk`` loads the routed database and calls
``calamansi::check_guides`` with the tree, a tolerance of 0.10 and the
bundle's ``floorplan.def`` as the start of the held nets. It writes one line
per trunk net into ``guides.txt`` and fails when a net leaves its guides away
from its pins, when a net's routed length misses the engine's by more than
the tolerance, or when a held net's wires changed. The rules are in
doc/spec.rst (Guides). A failure names each net with its first point outside
its guides. The run stays measured and can still be refined.

Refine
~~~~~~

``make -C flow/trunk refine ROUND=1`` exports a new bundle from the repaired
database (``4_2_repair.odb``) of the run, because hold repair has filled
channel sites since the first export, and runs::

    calamansi-cts refine --bundle trunk-r1/bundle --tree trunk/engine/tree.json \
      --measured trunk/measure/measure.json --out trunk-r1/refine

It then replays the change list through the same post-placement flow, from
``4_2_repair.odb``, into ``trunk-r1`` and measures it. ``ROUND=2`` and
``ROUND=3`` continue from the round before. ``make full`` keeps a round only
when it meets more bars against the stock tree than the trunk it refines
(``tests/e2e/better.py``). Refinement changes nothing when
the measured skew is already within 0.90 B, and a round that does not improve
on the measurement writes no change. The make target replays even an empty
change list through repair and routing, so a round that changes nothing
still takes as long as the first run (599 s against 431 s in
runs/user-guide.md), and its figures show the noise of a second repair and
route. ``check-refine`` checks the round's
guides, with the held nets judged against the frozen placement's bundle,
because a bundle exported from a repaired database holds no routed wires.

Compare with the stock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -C flow/chip baseline RUN=base`` takes the same frozen placement
through the stock ``clock_tree_synthesis`` and the same ``finish.tcl``, and
``make -C flow/trunk measure-base BASE=base`` measures it in the same way.
``tests/e2e/compare.py BASE TRUNK --rerun BASE2`` judges the trunk's
``measure.json`` against the bars and the baseline's, one line per bar, and
exits 0 when every bar is met, 1 when one is missed and 2 on unreadable
input. Each missed bar is also named at the end in a line such as
``FAIL  bar.hold_wns.func.fast``, which ``tests/run_all.sh`` reads as a
failing step, so a known miss of the ``reduced-bars`` suite can be limited to
the bars that miss. ``--rerun`` takes the measurement of a second, unedited baseline run
(``make -C flow/chip baseline RUN=base2`` and its ``measure-base``), whose
difference from the first is the noise that the timing bars allow. Without a
rerun, ``--noise-ps N`` gives the noise, and one of the two must be given.
``--noise-ps 0`` allows no difference at all.

Netlist drop
~~~~~~~~~~~~

After a netlist drop the bundle is exported again from the database that
holds the trunk, and ``calamansi-cts eco --bundle DIR --tree FILE --out DIR``
rebuilds the tree that ``tree.json`` describes, keeps the previous common
targets and absorbs each changed sink inside its own branch. A tree file
that holds a refine's measured corrections has its targets held at the
release's measured common arrival. A change that the branches cannot take
up moves the targets by the least that the changed ports need, and the
register trees follow the targets. Registers that
the drop took out simply leave their nets, and a buffer left with nothing to
drive is removed. The report's ``reserves`` lines say how much of a rise each
target-setting port's reserve takes up before the targets move.

On the first chip the drop is the arrangement ``drop``. It keeps the first
chip's placement and takes the changed masters (``DROP_BLOCKS``, ``coder`` and
``dmux``) from their ``drop`` views, the others from the ``full`` views. Both
sides of the comparison start from that placement:

1. ``make drop-place`` writes the first chip's ``3_place.odb`` as DEF, reads
   it into a new database with the drop's abstracts, restores what DEF does
   not carry (placement statuses, dont-touch flags, supply rules, core area
   and routing layers), and fails unless ``make -C flow/chip same-placement``
   finds every instance, master footprint, net, pin, row, blockage and
   special wire as it stood.
2. ``make drop-base`` runs the stock baseline and its rerun from it.
3. ``make drop-replay`` takes the first chip's final run through a
   refinement inside the stop on its own measurement, which records the
   measured corrections in its tree file and changes nothing, then writes
   that tree's whole trunk as one change list with ``calamansi-cts replay``,
   applies it to the drop's placement before any repair and exports the
   bundle again.
4. ``make drop-eco`` runs eco on that bundle and tree and then the same
   flow as a trunk run, and ``make drop-build`` builds a trunk from scratch
   on the drop's own bundle for comparison.

``make full-drop`` makes the drop's partitions and views and then all four.

The unchanged branches survive the drop when every trunk node with no
changed sink below it keeps its cell, master, site, orientation, name and
input net, and the pins, rule and guides of the net it drives. ``make -C
flow/trunk survival RELEASED=R RUN=D`` judges this on two databases before
repair, the released trunk's applied database and the dropped one after
eco's delta, and does not read eco's report. ``flow/trunk/survival.tcl`` runs
once on each database with its own tree file and writes the trunk's cells,
sinks, nets and guides to a dump, and ``flow/trunk/survival.py`` compares
the two dumps node by node along the tree files.

A sink is changed when it is new or gone, when it or its pin moved, when
its master changed, or, for a partition port, when its latency table
differs between the two bundles' ``latency.json``. A node is judged when no
changed sink lies below it in either tree, counting through the inputs of
clock-logic cells. A judged node that was not kept fails, unless the targets
moved and one of its ports, kept as released below the node, lies outside
its window around the new target. That port's arrival is its ``port_ps`` in
the released tree plus the shift of the node's own ``arrival_ps`` between
the two trees (doc/spec.rst, Tree file), and the window is the dropped
tree's ``window_ps``. A node with no partition port below it, such as a
register leaf, cannot be justified.

==================== ============================================= ======================================
variable             default                                       content
==================== ============================================= ======================================
``RELEASED``         none                                          the released run
``RELEASED_ODB``     ``build/chip/ARR/RELEASED/4_0_trunk.odb``     released trunk as applied
``RELEASED_TREE``    ``refine/tree.json`` of ``RELEASED``, else     the released tree file
                     ``engine/tree.json``
``RELEASED_LATENCY`` ``build/chip/ARR/bundle/latency.json``        the released partitions' latency
``DROPPED_ODB``      ``build/chip/ARR/RUN/4_0_trunk.odb``          the drop after eco's delta
``DROPPED_TREE``     ``build/chip/ARR/RUN/eco/tree.json``          eco's tree file
``DROPPED_LATENCY``  ``build/chip/ARR/RUN/bundle/latency.json``    the dropped partitions' latency
``SURVIVAL_OUT``     ``build/chip/ARR/RUN/survival``               dumps, ``survival.txt`` and
                                                                   ``survival.json``
==================== ============================================= ======================================

``survival.txt`` gives the targets of both trees, the changed sinks, the
kept, changed, added and removed cells (the trunk's buffers) and nets (the
tree files' nets and every net with the prefix), and one line for each
judged node that was not kept, with what changed and why it is justified or
fails. ``survival.json`` holds the same under ``targets``, ``changed_sinks``,
``counts``, ``cells``, ``nets`` and ``not_kept``, each node there with its
``recomputed`` port, scenario, arrival as kept, target and window, and
``pass``. The comparison exits 0 when every unchanged branch survived, 1 when
a node fails, and 2 on a missing file, an unparsed dump line, a node of a
tree file that its database lacks, a trunk cell that its tree file lacks or
a tree file without delays. ``tests/survival/run.sh`` runs it on the mini
top with one port moved, and on deltas that touch an unchanged branch.

Options
-------

Engine
~~~~~~

::

    calamansi-cts build  --bundle DIR --out DIR [options]
    calamansi-cts refine --bundle DIR --tree FILE --measured FILE --out DIR [options]
    calamansi-cts eco    --bundle DIR --tree FILE --out DIR [options]
    calamansi-cts replay --bundle DIR --tree FILE --out DIR
    calamansi-cts check  --bundle DIR

The options, their defaults and the exit codes are in doc/spec.rst (Engine
commands). ``--out`` must not exist or must be empty, and the command writes
either all four files or none.

====================== =========================================================
option                 when to change it
====================== =========================================================
``--build-fraction``   a looser fraction can close a floorplan whose ports
                       cannot all be brought inside the default target, and
                       takes the difference from the other shares of the skew
                       budget (doc/spec.rst, Skew budget)
``--margin``           raise it when routed trunk nets come out near their slew
                       or capacitance limits
``--max-extra-levels`` raise it when every attempt in the report misses and the
                       attempts' spread falls with each extra level
``--threads``          give it the cores the run may take; trials that do not
                       depend on each other spread over them and the outputs
                       stay the same, and the specification's ten minutes hold
                       on one
``--register-window``  a chip whose signoff limit on the registers' spread
                       around their mean is wider or narrower than 30 ps
``--register-offset``  widen it where the register tree cannot reach the
                       common target at any size, which the check ``register
                       offset`` reports
====================== =========================================================

Tcl package
~~~~~~~~~~~

Each command takes its options as name and value pairs. A missing required
option, an unknown option or an odd word count stops it. The meaning and
default of every option are in doc/tcl.rst.

.. list-table::
   :header-rows: 1

   * - command
     - required
     - optional
   * - ``calamansi::export``
     - ``-out -modes -liberty -latency -lefs -rc_rules -buffers``
     - ``-root -derate -trunk_layers -wide_widths -rc_neighbours -rc_cap_scale -leaf_rc_scale -prefix -dont_touch -register_slew_ps -bound_fraction``
   * - ``calamansi::apply``
     - ``-changes -out``
     - ``-prefix``
   * - ``calamansi::merge_guides``
     - ``-router -tree -out``
     - none
   * - ``calamansi::route_with_guides``
     - ``-tree -work``
     - ``-bundle -global_route_args -detailed_route_args``
   * - ``calamansi::check_guides``
     - ``-tree``
     - ``-tolerance -dont_touch -nets -report``
   * - ``calamansi::measure``
     - ``-odb -spef -modes -latency -liberty -out``
     - ``-drc -derate -corners -bound_fraction``

Child sessions run with two threads each (``calamansi::threads``).

Make targets
~~~~~~~~~~~~

Every Makefile stops when ``FLOW_HOME`` is not set. ``ARR`` is ``reduced``
(the default), ``first``, ``second`` or ``drop``, and picks the partitions'
variant (``reduced`` for the reduced chip, ``full`` otherwise, and ``drop``
for the drop's changed masters).

============================================= ================================================================
target                                        does
============================================= ================================================================
``make test``                                 every suite of tests/suites.txt (see the README)
``make full``                                 every full-size result, under the run names the README quotes
``make -C flow partitions VARIANT=V``         hardens tile, coder and dmux (``full`` or ``reduced``),
                                              ``CORES`` threads each (4)
``make -C flow BLOCK VARIANT=V``              one partition (``tile``, ``coder`` or ``dmux``)
``make -C flow stage-S BLOCK=B VARIANT=V``    one ORFS stage of a partition, for work on its flow
``make -C flow views VARIANT=V``              every partition's views and their checks
``make -C flow/views BLOCK=B VARIANT=V``      one partition's views, and with ``lef``, ``lib``, ``latency`` or
                                              ``check`` a part of them
``make -C flow/chip place``                   geometry, then synthesis to placement (``CORES``, 2)
``make -C flow/chip geometry``                die and partition sites from the abstracts
``make -C flow/chip baseline RUN=R``          the stock tree and ``finish.tcl`` into ``build/chip/ARR/R``
                                              (``base``), with a timing report per corner
``make -C flow/chip signoff RUN=R``           signoff/chip.toml on a closed run of ``first`` or ``second``, and
                                              signoff/chip-drop.toml on one of ``drop``, into
                                              ``build/signoff/chip-ARR-R``, with ``ONLY`` for some groups and
                                              ``RECORD=1`` for runs/signoff.csv
``make -C flow/chip sources``                 signoff's design and bench checks of the arrangement's design file,
                                              which need no placed chip
``make -C flow/chip picture``                 the placement picture in doc/
``make -C flow/trunk engine``                 builds the engine
``make -C flow/trunk bundle``                 exports the frozen placement's bundle
``make -C flow/trunk trunk RUN=R``            build, apply, repair, route, extract and measure into
                                              ``build/chip/ARR/R`` (``trunk``)
``make -C flow/trunk check-trunk RUN=R``      guide and held-net check of the run
``make -C flow/trunk measure-trunk RUN=R``    measures the run again
``make -C flow/trunk measure-base BASE=R``    measures a stock run (``base``), after the bundle, which
                                              it exports first where its stamp is stale
``make -C flow/trunk refine RUN=R ROUND=N``   refinement round N into ``R-rN`` (``ROUND`` 1)
``make -C flow/trunk check-refine ROUND=N``   guide check of round N
``make -C flow/trunk survival RELEASED=R``    survival of the unchanged branches of ``R`` through the drop run
                                              ``RUN``, judged on both databases
``make -C flow/trunk picture RUN=R``          picture of the routed trunk in doc/
``make -C flow/chip drop-place``              ``ARR=drop``: the first chip's placement with the drop's views
``make -C flow/chip same-placement``          compares ``PLACED`` (the drop's ``3_place.odb``) with ``FROZEN``
                                              (the first chip's)
``make -C flow/trunk corrections RUN=R``      refine inside the stop on R's own measurement into
                                              ``R-corrected``, failing if it changes anything
``make -C flow/trunk replay``                 ``ARR=drop``: the released tree (``RELEASE_TREE``) in one list,
                                              applied and exported again into ``build/chip/drop/replay``
``make -C flow/trunk eco RUN=R``              ``ARR=drop``: eco on the replayed release, then the trunk flow
``make -C flow/trunk check-replay RUN=R``     R's tree replayed against its own lists applied in turn
                                              (``ROUNDS`` refinement rounds, 0)
``make drop-place``, ``drop-base``,           the steps of the netlist drop, and ``make full-drop`` for all
``drop-replay``, ``drop-eco``, ``drop-build`` of them (runs ``base1``, ``rerun1``, ``eco1``, ``trunk1``)
============================================= ================================================================

``CLOCK_PERIOD_PS`` (750) is the period that the trunk scripts pass on, and
``VIEWS_DIR`` moves the views that ``flow/chip`` reads. ``make -C flow/views``
also takes ``SLEWS`` (the latency table's slews), ``MODEL_SLEW``,
``BLOCKED_LAYERS`` and ``FREE_LAYERS``, and ``RESULTS``, ``CONFIG``, ``OUT``
and ``FLOW_STAMP`` (doc/views.rst).

``flow/chip/finish.tcl`` reads its settings from the environment, so that
both flows can share it: ``CHIP_PLACED`` (the frozen placement),
``CHIP_VIEWS`` (the views' folders), ``CHIP_FLOW`` (``flow/chip``),
``CHIP_OUT`` (the run folder), ``CHIP_CTS`` (``stock`` or ``calamansi``), and
for the trunk ``CHIP_CTS_HOOK`` and ``CHIP_GUIDE_HOOK``. The hooks read
``TRUNK_CHANGES``, ``TRUNK_TREE`` and ``TRUNK_BUNDLE``.

Reading the engine report
-------------------------

``report.txt`` is the short form of ``report.json``, whose keys are in
doc/spec.rst (Engine report). The reduced chip's build in the clean-clone
run (run ``trunk`` of runs/user-guide.md) gave, with the port table cut
short::

    calamansi-cts build of chip
    bound 22.50 ps, engine target 9.00 ps, run time 7.36 s
    common targets: fast 285.2 ps, slow 516.6 ps

    mode     corner     skew ps  ports
    func     slow          7.38      7
    func     fast          7.49      7
    half     slow          7.38      7
    half     fast          6.96      7

    port                     scenario    arrival    trunk     slew  latency stages
    u_tile3/clk              func/slow    ...

    capacitance fast: trunk 181.1 fF (wire 93.3, pins 87.8), leaf 1002.4 fF
    capacitance slow: trunk 171.6 fF (wire 93.3, pins 78.3), leaf 908.5 fF
    registers func/slow: 1174 pins, largest error against the target 50.2 ps
    ...
    cells kept 0 changed 0 added 111 removed 0, nets kept 0 changed 0 added 117 removed 0

    attempt with 7 stages: met, mux legs private (worst spread 7.49 ps)
    pass net slew                     every net inside its slew limit with margin
    ...
    pass engine skew                  every scenario within 9.00 ps
    every bar of the build is met

================================ ==============================================================
part                             meaning
================================ ==============================================================
bound, engine target             B from the manifest and the engine's own skew target
                                 (``--build-fraction`` times B)
common targets                   the arrival every partition port is built to at each corner
                                 (late view), shared by every mode
scenario table                   for each mode and corner, the engine's skew over the
                                 partition ports (the larger of the late and early views) and
                                 the number of ports
port table                       for each port and scenario, in the late view: arrival (trunk
                                 delay plus latency), trunk delay from the root, port slew,
                                 the latency read from the table at that slew, and the stage
                                 count
capacitance                      trunk and leaf nets at each corner, wire and pins, as the
                                 measurement classifies them
registers                        the top-level register pins reached in each scenario and the
                                 largest distance of their arrival from the common target.
                                 ``report.json`` lists every pin with its arrival, slew and
                                 ``error_ps``. Registers are not held to the ports' stage count
counts                           cells and nets kept, changed, added and removed against the
                                 previous tree (all added in a build)
attempts                         each stage count tried, with the mux legs private or shared,
                                 and its outcome and worst spread
out of bound                     one line per port and scenario that no trunk can bring inside
                                 the window around the common target
checks                           the build checks, ``pass`` or ``FAIL`` with a detail
last line                        whether every check passed, in which case the exit code is 0,
                                 and 1 otherwise
================================ ==============================================================

A port is listed out of bound only when the padding program over its whole
path, common targets included, has no solution, so the listing is a proof.
Its ``reason`` gives how far outside the window the port lies, where the
window is half the engine target either side of the common target. Its
``certificate`` in ``report.json`` holds the program's non-zero dual
multipliers (``multipliers``, each naming the bound it belongs to, such as
the most wire an edge may take within its slew limit), the slow-to-fast
shift ratio that the port needs in each mode (``required_ratio``), the range
of ratios that the elements on its path offer (``achievable_ratio``) and the
shortfall in ps (``gap_ps``). A required ratio outside the achievable range
means that no mix of wire and buffer sizes on that path can move the port's
slow and fast arrivals the way the targets ask. The reduced chip's build in
that run had no port out of bound.

.. list-table::
   :header-rows: 1

   * - check
     - fails when
   * - ``net slew``
     - a trunk or leaf net's slew exceeds the corner's limit less the margin
   * - ``net capacitance``
     - a net's wire and pin capacitance exceeds the limit less the margin
   * - ``port slew in latency table``
     - a port slew lies outside its latency table
   * - ``register slew at typical``
     - a leaf net gives a register more than the typical corner's limit (60 ps), or a trunk net gives a register clock pin such as the divider's more than 0.65 of it
   * - ``stage count``
     - two ports of one mode have different stage counts (the detail lists the counts of each mode)
   * - ``register window``
     - a top register stands more than W (0.03 of the period) from the registers' mean
   * - ``register offset``
     - in a build or an eco, the mean of the registers on register trees stands more than W from the common target at a corner, the moved one after an eco that moved the targets (the detail lists each mode and corner)
   * - ``buffers on free sites``
     - a buffer does not stand on free row sites
   * - ``guides on free resources``
     - a guide lies on a blocked gcell or one with no free track
   * - ``stage reach``
     - a net is longer than one buffer can drive
   * - ``engine skew``
     - a scenario's skew exceeds the engine target
   * - ``measured skew`` (refine)
     - Never fails. It says whether the measured skew was within 0.90 B, in which case nothing is changed.
   * - ``targets`` (refine)
     - Never fails. It gives the measured common arrival of each corner and how far the targets moved from it.
   * - ``targets held`` (eco)
     - A change exceeded what the changed branches could take up and the targets moved. The detail gives the move of each corner's target and names each unchanged branch that was touched, why, and the port that the move put outside its window as kept.
   * - ``measured terms`` (eco)
     - Never fails. It gives the measured common arrival that eco held, beside the model's target, or says that the tree file holds no corrections and the model's terms were used.
   * - ``moved port``, ``removed sinks`` (eco)
     - Never fail. They are notes of an eco.

A failed check is not a warning. The engine has still written its files, and
the trunk can be applied and measured, but the build has missed a bar.

Reading the measurement
-----------------------

``measure.txt`` gives the measured figures of a routed run, one scenario a
line, then every port, then the capacitance and the router's DRC count. The
reduced chip's trunk (run ``trunk`` of runs/user-guide.md) gave::

    scenario      skew   late  early  mixed  stages  trunk viol  setup wns/tns      hold wns/tns
    func/slow      7.7    7.7    2.1   75.3  7                0      4.1       0.0     -7.9      -7.9
    func/fast     16.8   16.8   12.8   52.6  7                0    163.3       0.0    -20.9    -305.0
    half/slow     17.4   17.4    6.4   85.0  7                0      4.1       0.0     -7.9      -7.9
    half/fast     14.2   14.2    9.6   49.9  7                0    163.3       0.0    -20.9    -324.4

``skew`` is the larger of the ``late`` and ``early`` views and is the figure
held to B, ``mixed`` is the late-against-early figure that setup and hold
answer to, ``stages`` the set of stage counts over the ports, and ``trunk
viol`` the max-transition and max-capacitance violations on trunk nets. The
port lines give the timer's clock arrival and slew at the port, the latency
read from the table at that slew, and the arrival in each view. The
definitions are in doc/spec.rst (Measurement).

``flow/trunk/port_errors.py report.json measure.json`` sets the engine's port
arrivals against the measured ones, with their spread and mean per mode and
corner. That spread is the model error that the refinement round corrects.

Errors
------

Every error names the object and stops the command before any output is
written. The engine prints ``calamansi-cts: input error: ...`` for bad or
unsupported input, ``i/o error`` for a file it cannot write, and ``internal
error`` for a failure of its own, and exits 2. A Tcl command raises an error
that starts with its own name (``calamansi::export: ...``), which makes
``openroad -exit`` end with status 1. In the tables, NAME, FILE and similar
words stand for the object that the message names.

Engine command line
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - message
     - action
   * - ``unknown command``, ``unknown option``, ``FLAG needs a value``, ``COMMAND needs FLAG``, ``was given an option it does not take``
     - Use the usage text printed with it.
   * - ``FLAG VALUE: must be a number from LOW to HIGH`` / ``an integer of at least N``
     - Give a value in range (``--build-fraction`` 0.01 to 1, ``--margin`` 0 to 0.5).
   * - ``output folder DIR exists and is not empty``
     - Remove it or name another. The engine never writes over a result.
   * - ``output folder DIR has no name``
     - Give a folder, not ``/`` or ``..``.
   * - ``i/o error: PATH: ...``
     - The output folder cannot be written.

Reading the bundle
~~~~~~~~~~~~~~~~~~

These come from the readers. A message that starts with ``FILE:LINE:`` names
the line, and a JSON message names the key path (``manifest.json: corners.0:
has no key derate_late``). The bundle is the export's output, so a reader
error on a bundle written by ``calamansi::export`` means the export and the
engine are of different commits, or the file was edited.

.. list-table::
   :header-rows: 1

   * - message
     - action
   * - ``bundle file FILE is missing``
     - Export again. A bundle is written whole or not at all.
   * - ``FILE:LINE: ...`` from JSON (``expected ...``), ``has no key K``, ``must be an object``, ``a list``, ``a string``, ``a number``, ``an integer``, ``format is "X", expected "Y"``
     - The file is not of the format the engine reads. Export again with the same commit.
   * - ``unsupported DEF statement``, ``expected - or END SECTION``, ``no END NAME for this block``, ``DIEAREA needs two points``, ``no UNITS DISTANCE MICRONS``, ``expected a number``, ``unexpected end of file``
     - A DEF construct outside the subset of doc/engine.rst (Readers). Write the DEF with OpenROAD's ``write_def``.
   * - ``unsupported LEF statement``, ``macro NAME: unsupported statement``, ``SIZE must be W BY H``, ``RECT needs four numbers``, ``bad POLYGON``, ``expected END NAME, found END OTHER``, ``DATABASE MICRONS needs a number``
     - A LEF construct outside the subset. Check the named line of the named LEF.
   * - ``LEF has N DBU per um, finer than the DEF's``
     - Write the DEF at the LEF's resolution or finer.
   * - ``unterminated comment``, ``unterminated string``, ``unexpected "X"``, ``unknown template``, ``N values for a N1 x N2 table``, ``no values``, ``no library group``
     - A Liberty syntax error at the named line.
   * - ``bad unit``, ``unsupported unit``, ``unsupported capacitive_load_unit``
     - A Liberty unit the reader does not convert. Use a library in s, ns or ps and pF or fF.
   * - ``cell NAME is not in library FILE``
     - The corner's Liberty lacks a cell the bundle uses. See the export's ``-liberty``.
   * - ``unsupported SDC command X``, ``unsupported command [X]``
     - A command outside the engine's SDC subset (doc/engine.rst). It is an error rather than dropped, so that no constraint is lost.
   * - ``only -divide_by generated clocks are supported``, ``multiplied generated clocks are not supported``
     - A generated clock other than a divided one. Not supported.
   * - ``-source is required``, ``-lib_cell is required``, ``clock has no name or source``, ``generated clock has no name``, ``bad waveform value``, ``unsupported time unit``, ``unbalanced braces``, ``unbalanced brackets``
     - An SDC command without the part the engine needs.
   * - ``dbu_per_um, period_ps and skew_bound_ps must be positive``, ``corners have no slow corner``, ``modes is empty``, ``buffers is empty``, ``prefix is empty``, ``role X is not slow or fast``, ``files.liberty has no files for corner C``, ``trunk layer L is neither horizontal nor vertical``, ``gcell sizes and counts must be positive``
     - A manifest written by hand or edited. Export again.
   * - ``slew_ps is not in rising order``, ``slew_ps has no point at N ps``, ``VIEW.STAT has N values for M slews``
     - The latency table does not cover 10 to 160 ps. Rebuild the partition's views with the default ``SLEWS``.
   * - ``kind K is not partition, logic or register``, ``partition sink has no master``, ``divide_by must be at least 1``
     - ``clock_network.json`` not as the export writes it.
   * - ``width, resistance and capacitance must be positive``, ``lists no width``
     - ``rc.json`` not as the export writes it.

Checking the bundle
~~~~~~~~~~~~~~~~~~~

``Bundle::load`` cross-checks the files against each other. These are the
errors most likely on a new chip.

.. list-table::
   :header-rows: 1

   * - message
     - action
   * - ``component NAME: orientation O is a rotation; only N, S, FN and FS are supported``
     - Place the partition N, S, FN or FS. Rotated placement is not supported.
   * - ``FILE: design D does not match the manifest's M``, ``FILE: N DBU per um, the manifest says M``
     - The bundle's files come from different runs. Export again.
   * - ``component NAME: master M is in no LEF``
     - Add the master's LEF to ``-lefs``.
   * - ``partitions A and B abut or overlap; the trunk needs a channel between partitions``
     - Leave a channel between the two partitions. Abutted partitions are not supported.
   * - ``partition NAME is not placed``
     - Place and fix the partition.
   * - ``manifest.json: files.liberty has no corner C``, ``FILE: corner C is missing``, ``FILE: corner C has no trunk layer L``
     - Every corner needs Liberty and RC. Check ``-liberty`` and the trunk layers.
   * - ``corner C: its Liberty files hold no cell``
     - The corner's Liberty list is empty or wrong.
   * - ``buffer B is in no LEF``, ``buffer B has no Liberty view at corner C``, ``buffer B at corner C is not a one-input, one-output cell with an arc``
     - Every buffer of ``-buffers`` needs a LEF master and a Liberty cell with one input, one output and a delay arc at every corner.
   * - ``FILE: root R does not match the manifest's M``, ``clock root R is not a port of the floorplan``
     - The root is not the port the clock enters by. Give ``-root`` to the export.
   * - ``FILE: mode M is missing``, ``mode M is not in the manifest``, ``sink NAME: mode M is not in the manifest``, ``clock cell NAME: mode M is not in the manifest``
     - The modes of ``-modes`` and the traced network differ. Export again.
   * - ``SDC: mode M creates no clock``, ``clock C of mode M is not created``, ``clock C of mode M: period P ps in FILE, Q ps in FILE``, ``... the manifest's period_ps is P``
     - The SDC given for the mode does not define the traced clock, or at another period. Every mode must use the one period.
   * - ``FILE: clock net N is not in the floorplan``, ``clock net N connects INST/PIN, the floorplan's does not``
     - The database changed after the trace. Export again from one database.
   * - ``clock cell NAME is not in the floorplan``, ``clock cell NAME: master M in FILE, M2 in the floorplan``
     - The clock-logic cell is missing or was resized after the trace. Export again.
   * - ``clock cell NAME (M) has no Liberty view at corner C``, ``clock cell NAME (M): no Liberty arc A -> Y at corner C``
     - The clock-logic cell's master, and its active arc, must be in every corner's Liberty.
   * - ``FILE: sink NAME is listed twice``, ``sink NAME: instance I is not in the floorplan``, ``sink NAME: master M has no pin P``, ``sink NAME: pin has no shape``, ``sink NAME: master M does not match the floorplan's``
     - The network and the floorplan disagree. Export again.
   * - ``partition clock port NAME (M/P) has no latency table``, ``... at corner C``
     - Add the master's ``latency.json`` to ``-latency``, with both corners.
   * - ``partition clock port NAME: X fF in the Liberty view of M at corner C, Y fF in FILE``
     - The latency table and the Liberty view come from different runs of the partition. Rebuild its views.
   * - ``sink NAME: M has no Liberty pin P``, ``... at corner C``
     - A register or memory master lacks the clock pin in a corner's Liberty.
   * - ``FILE: no partition clock port is a sink``, ``partition NAME has no clock sink in the clock network``
     - A partition's clock port is not reached by the traced clock, or its master has no latency table, so it was traced as a register.
   * - ``manifest.json: the gcell grid (...) does not cover the die``
     - The grid in the manifest is not the router's. Export again from the placed database.
   * - ``trunk layer L is not a routing layer of the LEF``
     - Name a routing layer in ``-trunk_layers``.
   * - ``dont-touch net NAME is not in the floorplan``
     - Name existing nets in ``-dont_touch``.
   * - ``site S is in no LEF``, ``the floorplan has no row of site S``, ``row NAME: only rows one site high are supported``
     - The rows are not of the standard-cell site.
   * - ``rc: layer L has no wire data``, ``rc: layer L has no width W um``, ``rc: via layer V has no resistance``
     - ``rc.json`` lacks a layer or width the engine uses. Export again with the same trunk layers.

Building the trunk
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - message
     - action
   * - ``manifest: layers.trunk is empty``, ``manifest: no buffers``, ``manifest: no slow corner``, ``rc: no trunk layer has wire data``, ``rc: no wire data``
     - A hand-made manifest. Export again.
   * - ``the trunk layers need one horizontal and one vertical layer on the grid``
     - Give ``-trunk_layers`` at least one layer of each direction.
   * - ``B: not a single-arc buffer``, ``B: not a buffer``, ``cell M at corner C is not a one-input cell``, ``cell M: no arc from pin P``, ``cell M: arc A -> Y has no ... tables``
     - A master of the buffer list is not a plain buffer at every corner. Take it off the list.
   * - ``sink NAME is on no net of the clock network``, ``sink NAME is driven by port P, not by the clock root R``, ``sink NAME is driven by INST/PIN, which is neither the root nor a clock-logic cell``
     - The traced network does not lead from the root to the sink through clock-logic cells alone, or the clock enters by a second port. Check the sink's nets in ``clock_network.json`` and the export's ``-root``.
   * - ``clock-logic cell NAME is not placed``, ``NAME is no clock-logic cell``, ``clock-logic cell NAME reaches no sink``
     - Place the cell. A cell in the network that is not a clock-logic cell cannot be a node.
   * - ``clock-logic cell NAME drives both leaves and other clock-logic inputs``
     - Not supported. Put a buffer between the cell and one of the two groups.
   * - ``root port R is not in the DEF``
     - The manifest's root is not a DEF pin.
   * - ``sink NAME has no legal path from R``, ``... from the root``, ``no legal trunk route to NAME``, ``no legal trunk route from A to B``, ``... between A and B``, ``trunk items cannot be joined by a legal route``
     - The sink is walled in on every trunk layer. Check the channel with ``calamansi-cts check``, the partitions' obstructions, routing blockages and the held nets. Free a layer or widen the channel.
   * - ``no free site run of N sites for buffer NAME``, ``no free site run for leaf buffer NAME``
     - The channel near the named point holds no free row sites. Clear a placement blockage or make room near it.
   * - ``no stage count gave a trunk``
     - Every stage count tried failed inside the engine, and nothing was written. Raising ``--max-extra-levels`` tries more counts.
   * - ``internal error: a trunk level was left empty``, ``the trunk did not close within N levels``, ``the register tree did not close``, ``padding program: ...``
     - A fault of the engine, which the bundle reproduces. A stage-count attempt that fails this way is listed among the attempts and the next count is tried.
   * - ``internal error: change list line N: ...``
     - The engine's change list failed its own check against the bundle (doc/engine.rst, Writers). A fault of the engine.

Refine and eco
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - message
     - action
   * - ``FILE: format is "X", expected "calamansi-measure 1"``, ``FILE:LINE: ...``
     - ``--measured`` must be the ``measure.json`` of the run that the tree describes.
   * - ``measurement: mode M is not in the bundle``, ``corner C is not in the bundle``, ``unknown view V``
     - The measurement and the bundle differ in modes or corners.
   * - ``measurement: port INST/PIN is not in the tree``, ``... is not active in M``, ``no arrival of NAME in SCENARIO``
     - The measurement is of another chip or run.
   * - ``tree is of design D, the bundle of E``, ``tree: clock-logic cell NAME is not in the bundle``, ``tree: NAME has unknown parent P``, ``tree: no TARGET target of corner C``
     - ``--tree`` and ``--bundle`` are of different designs or runs.
   * - ``tree sink NAME is not in the bundle; a changed netlist needs eco``
     - The netlist changed since the build. Run ``eco`` rather than ``refine``.
   * - ``FILE: tree has N roots``, ``node N has unknown parent P``, ``edge of net N names unknown node E``, ``format is ...``
     - ``tree.json`` is damaged or hand-edited.
   * - ``tree: no common targets to hold``
     - ``eco`` needs a tree written by a build.
   * - ``sink NAME is new; eco absorbs changed and moved sinks, and a new sink needs a build``
     - A partition or clock-logic input was added. Run ``build``.
   * - ``the bundle already holds trunk cell NAME; replay starts from a placement without a trunk``
     - ``replay`` was given a bundle exported after an apply. Give the frozen placement's bundle.
   * - ``tree sink INST/PIN is not a clock sink of the bundle; a changed netlist needs eco``
     - The top-level netlist changed since the tree was written, which ``replay`` does not cover.
   * - ``no free site near moved port NAME``
     - Make room in the channel near the port.
   * - ``tree: no measured correction of PORT in SCENARIO, ...``
     - The tree file holds corrections, but not for every active port. Give eco the tree file of a refine on the whole measurement.

Change list reader
~~~~~~~~~~~~~~~~~~

The engine and ``calamansi::apply`` read change lists with the same rules.
These come from ``ChangeList::parse`` on a list that is not the engine's own:
``first line must be "calamansi-changes 1"``, ``no end line, the file is
truncated``, ``end N but M commands were read``, ``text after the end line``,
``unknown command X``, ``X takes N fields, found M`` and ``X is not an
integer``. A truncated or edited change list is never applied, so the list
must be written again by the engine.

Tcl package, every command
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - message
     - action
   * - ``options come in pairs: ...``, ``unknown option NAME, expected one of ...``, ``option NAME is required``
     - Give the options of doc/tcl.rst as name and value pairs.
   * - ``missing file PATH``, ``cannot parse PATH: ...``
     - A file named by an option does not exist or is not valid JSON.
   * - ``no design is loaded``
     - ``read_db`` the database first (export, apply, guide commands).
   * - ``TASK session failed (log PATH)``
     - A child session stopped. The last lines of its log follow the message.

Export
~~~~~~

.. list-table::
   :header-rows: 1

   * - message
     - action
   * - ``DIR exists, remove it first``
     - Remove the folder or name another. The export never writes over a bundle.
   * - ``-modes takes pairs of mode name and SDC file``, ``-liberty has no corner C``, ``-liberty corner C is not slow, fast or typical``, ``-rc_neighbours must be none or spacing``, ``-rc_cap_scale must be a positive number``, ``-leaf_rc_scale takes a resistance and a capacitance factor``, ``-leaf_rc_scale factors must be positive numbers``
     - Give the options as doc/tcl.rst shows.
   * - ``trunk layer L is not a routing layer``, ``technology LEF has no layer L``
     - Name routing layers of the technology.
   * - ``buffer B has no LEF master``
     - Load the buffer's LEF.
   * - ``partition NAME is placed in O, only N, S, FN and FS are supported``
     - Rotated placement is not supported.
   * - ``two LEF files are named NAME``, ``corner C has two Liberty files named NAME``
     - The bundle keeps files by name, so two files of one name cannot both be copied. Rename one.
   * - ``dont-touch net NAME is not in the design``
     - Name existing nets in ``-dont_touch``.
   * - ``the design has no rows``, ``layer L has no tracks``
     - The placed database lacks rows or tracks.
   * - ``no latency file given``, ``PATH is not a calamansi-latency 1 file``, ``master M has latency in two files``, ``PATH: M/P has no corner C``, ``WHERE has no K``, ``WHERE has no slew point at N ps``, ``WHERE slews are not in rising order``, ``WHERE has no VIEW FIGURE``, ``... does not match the slew points``
     - ``-latency`` must list each partition master's table once, with both corners and the slew points 10, 20, 40, 80 and 160 ps.
   * - ``mode M has N master clocks, one is supported``
     - One master clock per mode.
   * - ``mode M has a period of P ps, another mode Q ps``
     - Every mode must use one period.
   * - ``the clock network has N roots (...), one is supported``
     - More than one clock root is not supported.
   * - ``create_generated_clock option X is not supported``, ``generated clock NAME has no master clock``
     - A generated clock that the trace cannot read. Give it ``-source`` and ``-divide_by``.
   * - ``corner C has no Liberty view of CELL``
     - Add the Liberty file that holds the cell to the corner's list.
   * - ``corner C gives the buffers no max_transition or max_capacitance``
     - The buffers' Liberty lacks output limits. Set them in the SDC.
   * - ``trace-MODE session failed (log PATH)``, ``rc session failed (log PATH)``
     - A child session stopped. The log's last lines follow the message, and ``DIR.partial`` keeps the logs.

Apply
~~~~~

Every check failure reads ``calamansi::apply: line N (WORDS): MESSAGE`` and
leaves the database as it was.

.. list-table::
   :header-rows: 1

   * - message
     - action
   * - ``OUT exists, apply never writes over a file``
     - Name a new database.
   * - ``PATH line 1: expected the header calamansi-changes 1``, ``PATH line N: text after the end line``, ``PATH line N: end count C does not match N commands``, ``PATH: no end line, the file is truncated``
     - The change list is not the engine's or was cut short. Build again.
   * - ``the first command must be design``, ``design D does not match the database's E``
     - The list was built for another design.
   * - ``non-default rule NAME exists``, ``instance NAME exists``, ``net NAME exists``
     - The list was applied already, or to a database with a trunk of the same names. Start from the database the bundle came from.
   * - ``instance NAME does not exist``, ``net NAME does not exist``, ``non-default rule NAME does not exist``, ``port P does not exist``, ``M has no pin P``
     - A ``resize``, ``remove`` or ``attach`` refers to an object the database lacks. Refine and eco lists need the database they were exported from.
   * - ``INST/PIN is connected to NET, detach it first``, ``INST/PIN is not connected``
     - A pin is attached twice or detached while free. The database differs from the bundle's.
   * - ``new name NAME does not start with P``, ``NAME is not a trunk object (prefix P)``
     - ``-prefix`` differs from the bundle's prefix.
   * - ``master NAME does not exist``, ``master NAME is not a core cell``
     - Load the buffers' LEF. Only core cells may be placed.
   * - ``NAME is not a routing layer``, ``ndr takes a name and triples of layer, width and spacing``, ``width and spacing must be positive``
     - A rule names a layer the technology lacks, or is malformed.
   * - ``rule NAME has no entry for L, every layer up to its top must be given``
     - A rule must give every routing layer from M1 up to its highest, because the detailed router crashed on a rule that lacked one.
   * - ``guide rectangle is empty``, ``guide rectangle leaves the die``, ``guide edge V is not on a gcell boundary``
     - The guides are not on this database's gcell grid. Export and build again.
   * - ``orientation O is not N, S, FN or FS``, ``V is not an integer``, ``expected N fields, found M``, ``unknown command X``
     - A malformed ``cell`` line.
   * - ``(X Y) is not on a row``, ``orientation does not match the row at y Y``, ``(...) does not lie on the sites of one row``, ``(...) overlaps NAME``, ``(...) overlaps new cell NAME``, ``cannot swap NAME to M``
     - A new or resized cell does not stand on free sites. Repair or placement since the export has taken them. Export again from the database to be changed and build or refine again.
   * - ``line N: MESSAGE; the session's database is no longer the input``
     - A change failed after the checks passed, a fault of the tool. Discard the session, since a created rule cannot be undone.

Guides
~~~~~~

.. list-table::
   :header-rows: 1

   * - message
     - action
   * - ``PATH is not a calamansi-tree 1 file``, ``trunk net N has no guides in PATH``
     - ``-tree`` is not the engine's ``tree.json``.
   * - ``PATH line N: unexpected (``, ``unexpected )``, ``cannot read guide LINE``, ``net N has no guides``, ``net N appears twice``, ``PATH ends inside net N``
     - The router's guide file is not as ``write_guides`` writes it.
   * - ``the router's gcell K is V, the bundle's W``
     - The router made another grid than the bundle's. Export from a database with the same grid settings, or set the grid before the export.
   * - ``check_guides: N failures``, with ``trunk net N leaves its guides at K sample points, first on L at (X Y)``, ``trunk net N is D DBU long, the engine's E (+P%)``, ``trunk net N is not in the design``, ``trunk net N has no routed wire``, ``dont-touch net N has no wires in FILE``, ``dont-touch net N differs from its start``
     - The router left the guides or changed a held net. The run is measured all the same, and a net that leaves its guides only beside pins costs little delay. See the README's known issues.

Measure
~~~~~~~

.. list-table::
   :header-rows: 1

   * - message
     - action
   * - ``no SPEF for corner C``, ``no Liberty for corner C``, ``-modes takes pairs of mode name and SDC file``
     - Give each corner of ``-corners`` a SPEF and a Liberty list.
   * - ``latency of M/P has no corner C``
     - The latency file lacks a measured corner.
   * - ``measure-MODE-CORNER session failed (log PATH)``
     - The session's log ends the message. Inside it are ``partition port NAME/P is not on the clock network``, ``PIN is on no clock net``, ``the clock path to PIN loops at INST``, ``no clock passes INST to PIN``, ``the mode has master clocks of periods ..., one is supported``, ``WHERE: port slew S ps is outside the latency table`` and ``PATH line N: cannot read LINE`` (a timer report line).
   * - ``scenario S has ports ..., another ...``
     - A port is reached in one scenario only. Check the mode's case analysis.
   * - ``MODE/CORNER has no active partition port``
     - No clock reaches a partition in that scenario.
   * - ``PATH line N: cannot read LINE``
     - A line of the router's DRC report that is not a violation, source, box or comment.

A port slew outside the latency table stops both the engine and the
measurement, because the latency cannot be read there. A routed trunk that
delivers such a slew needs a rebuild with a larger ``--margin``, and a table
that ends too early a rebuild of the partition's views with more ``SLEWS``.

Flow scripts and make
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - message
     - action
   * - ``FLOW_HOME is not set``
     - Set it to ORFS's ``flow`` folder.
   * - ``ARR must be first, second or reduced``, ``BLOCK is not set``
     - Give the variable.
   * - ``trunk: no placement, run make -C flow/chip place ARR=A``
     - Place the chip first.
   * - ``chip: missing view FILE``
     - Make the partitions' views first.
   * - ``views: B-V has no finished flow run (STAMP is missing)``
     - The partition's run has not finished.
   * - ``views: CONFIG gives no C Liberty``
     - The partition's configuration lacks ``SLOW_LIB_FILES`` or ``FAST_LIB_FILES``.
   * - ``redo.sh: input PATH does not exist``
     - A stage's input is missing. Make the stage before it.
   * - ``finish: NAME is not set``, ``finish: missing Liberty PATH``, ``finish: CHIP_CTS must be stock or calamansi, not X``
     - ``finish.tcl`` was started without its environment. Use the make targets.
   * - ``finish: func reads ... after the half mode, ... before``
     - The mode switch of the repair changed func's figures. The half SDC adds a constraint that ``leave_half`` does not take off.
   * - ``compare.py: give --rerun or --noise-ps``
     - Give the second baseline's ``measure.json`` or a noise figure.
   * - ``compare.py: cannot read PATH``, ``PATH is not a calamansi-measure 1 report``, ``PATH has no KEY``
     - Give the ``measure.json`` that ``calamansi::measure`` wrote.
   * - ``cts_hook: the tree file has no routed length``
     - The tree holds no edge. Build again.
   * - ``chip: no frozen placement PATH``
     - Place the first chip before the drop.
   * - ``same_placement: inst NAME: was {...}, is {...}``, ``only in FILE: LINE``
     - The drop's database differs from the frozen placement. The line names the object and both states.
   * - ``trunk: refine changes R, so it is outside the stop``
     - The released run's measured skew is over 0.9 B, so it is not a finished release.
   * - ``trunk: no released tree PATH``, ``trunk: no replayed release``
     - Run ``make -C flow/trunk corrections`` on the release, then ``replay``.
   * - ``survival: no tree file in DIR, give RELEASED or RELEASED_TREE``
     - Name the released run, or give its files.
   * - ``survival: PATH: the tree file holds no delays or window``
     - The tree file was written by an engine before the tree file held its arrivals. Run the command again.

Limits
------

.. list-table::
   :header-rows: 1

   * - case
     - behaviour
   * - rotated partitions (R90, R270, E, W, FE, FW)
     - Stopped by ``calamansi::export`` and by the engine, naming the instance. Mirrored copies (FN, FS, S) are supported.
   * - abutted partitions
     - Stopped by the engine, naming both partitions, because the trunk runs in the channels and its buffers stand on free row sites between partitions. The export does not look for abutment.
   * - more than one clock root
     - Stopped by the export (``the clock network has N roots``). A second clock in a mode is accepted only as a divided generated clock of the one master.
   * - modes at different periods
     - Stopped by the export.
   * - an earlier clock tree
     - The export keeps every combinational cell on the clock network as a clock-logic cell that stands where it is, buffers included, so the placed database must hold no tree of the stock builder.
   * - integrated clock gates
     - Not tried.
   * - rows more than one site high
     - Stopped by the engine.
   * - a clock-logic cell that drives registers and other clock-logic inputs at once
     - Stopped by the engine.
   * - netlist drop
     - ``calamansi-cts eco`` is built and has been run on the first chip's bundle by the engine alone, but no make target runs it and no dropped chip has been routed.
