Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each row gives the failing case, its severity, the
fix now in the specification, and the test or run that covers it. A cover
marked *open* does not exist yet and is listed in the README's known issues.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - Route guides read after global routing leave every other net without
       guides, and read before it the router replaces the trunk's padding
       detours by Steiner routes (a lost 100 um detour is about 34 ps at SS).
     - serious
     - Full global route, write the router's guides, replace the trunk nets'
       entries, read the merged file back, then detailed route. After
       detailed routing every trunk net must lie inside its guides with its
       routed length within 10% of the engine's.
     - ``calamansi::check_guides`` in the Tcl tests (``moved_guide`` fails on a
       guide moved four gcells); ``make -C flow/trunk check-trunk`` on the
       first chip fails on 33 of 151 nets near register pins
       (runs/trunk-first.md), a listed miss
   * - R2
     - With both corners in one timer session a divided clock gets the slow
       corner's latency up to its divider at the fast corner too, so the
       coders in ``half`` read 70 to 120 ps late at FF.
     - serious
     - One fresh timer process for each mode and corner, with only that
       corner's Liberty and SPEF, for measurement and for every arrival
       refinement reads.
     - ``calamansi::measure``; flat timing and signoff on the reduced chip
       (runs/crosscheck-reduced.md: within 2.02 ps of spread); the first
       chip's run ``trunk3`` (runs/crosscheck-first.md: within 1.36 ps)
   * - R3
     - A partition's internal latency taken at one port slew hides about 21 ps
       of skew between a port fed at 20 ps and one fed at 80 ps (BUFx4 at
       23 fF gains 20.9 ps at SS).
     - serious
     - ``latency.json`` holds a table over port slew from 10 to 160 ps, early
       and late; engine and measurement interpolate at the port's slew, and
       the engine keeps every port slew inside the table.
     - engine test ``latency_is_interpolated_at_the_port_slew...`` and its neighbour in
       engine/tests/bundle_input.rs; flat-timing comparison on the reduced
       chip
   * - R4
     - A tile 15 ps later than the dmux at SS and 13 ps earlier at FF cannot be
       fixed by padding one side, because every element adds delay at both
       corners; the plan then reported a reachable port as unreachable.
     - serious
     - The padding program runs over both children of a merge in every
       scenario, with each element's effect from the NLDM tables at its
       actual slew and load, and never adds a stage. A port is unreachable
       only when the program over its whole path is infeasible, and its
       certificate is printed.
     - engine unit tests for both merges and one infeasible case with its
       certificate
   * - R5
     - The first budget allowed 8 ps of model error per arrival and a build
       skew of 12 to 16 ps, which sums to 28 or 32 ps against 24 ps, because a
       skew is a difference of two arrivals.
     - serious
     - One budget line per consumer summing to B: build 0.40 B, model error
       2 x 0.175 B, rerun noise 0.10 B, derate scaling 0.05 B, margin 0.10 B.
       Refinement stops only inside 0.90 B.
     - the engine report's skew and the measurement per port
       (runs/trunk-first.md: 8.6 and 18.2 ps of spread at SS in run
       ``trunk3``, over the 7.9 ps budget, and 3.0 to 4.6 ps after its
       refinement round); rerun noise 0.0 ps from the unedited baselines
       ``base3`` and ``rerun3``
   * - R6
     - ``latency.json`` held one derated figure, so one of the two skew views
       mixed derate directions (about 6 ps for a 60 ps latency difference).
     - serious
     - Early and late latencies, each derated once. The bar is the per-corner
       global skew within one derate view; the mixed figure is reported
       beside it and left to setup and hold, which the timer checks with
       common-path pessimism removed.
     - measurement reports both views and the mixed figure for every mode
       and corner
   * - R7
     - A common target chosen per scenario set the ``func`` target by the mux
       input and the ``half`` target 80 ps later by the divider, asking a
       tile branch for two delays 80 ps apart.
     - serious
     - One common target per corner shared by all modes; only the divider and
       bypass legs absorb the mode difference.
     - engine unit test with a divider clock-to-output of 80 ps at SS and
       40 ps at FF
   * - R8
     - With the latest partition's branch at its minimum delay, a netlist drop
       that raises that latency by 15 to 50 ps forces every other branch to
       move.
     - serious
     - The target-setting branches keep a removable reserve (a last private
       stage one size down); ``eco`` holds the previous targets and
       retargets only when a change exceeds the reserve, naming every
       unchanged branch it touched.
     - engine test ``eco_absorbs_a_raised_latency_and_a_moved_port...``, a
       listed known miss; second release drop: *open*
   * - R9
     - The database journal does not undo a created non-default rule, so a
       change list that fails after creating one leaves it behind.
     - serious
     - ``calamansi::apply`` checks every line first, never writes over its
       input and writes a new database only after every line succeeded.
     - Tcl test: a change list with a bad last line leaves a DEF dump,
       non-default rules included, unchanged
   * - R10
     - Counting register leaf nets in the capacitance bar let 250 fF of leaves
       hide a trunk 10% heavier than the stock one.
     - serious
     - Trunk nets are classified by fanout cone (a partition port or a
       clock-logic input) in both trees; leaf nets are reported and must be
       no heavier than stock.
     - the mini top's ``measure_figures`` counts its trunk nets; Tcl test
       ``classify`` on a traced network with a shared upper net, a clock mux
       and buffered leaves
   * - R11
     - The stock block grid puts straps on M6, leaving only M7 free over the
       partitions.
     - minor
     - Partition routing and grid end at M5; the top's grid starts at M6.
     - view test that each abstract leaves M6 and M7 free
   * - R12
     - Hold repair fills channel sites, so a resize planned on the first
       bundle is rejected.
     - minor
     - Export again from the repaired database before each refinement round
       and each eco.
     - ``make -C flow/trunk refine`` exports the repaired database again; the
       reduced chip's round in CI; the first chip's round ``trunk3-r1``
       (runs/trunk-first.md)
   * - R13
     - The router can move held trunk and dont-touch wires.
     - minor
     - The guide check of R1 and a comparison of the dont-touch wires with
       their start.
     - ``calamansi::check_guides``
   * - R14
     - Hardening three partitions, the top and three refine rounds takes about
       29 minutes of CI.
     - minor
     - One refine round in CI, the loop tested on stored arrivals, partition
       views reused while their sources' content is unchanged.
     - CI time recorded in the README
   * - R15
     - A BUFx2 leaf at 20 fF gives 146 ps at SS, inside Liberty, but 91 ps at
       typical, over the 60 ps sign-off holds on ASAP7.
     - minor
     - The bundle carries the typical Liberty and the engine holds leaf slew
       at typical to 60 ps, and a register clock pin on a trunk net (the
       divider's) to 0.65 of it.
     - engine tests ``bufx2_breaks_the_typical_register_slew_at_20_ff`` in
       engine/tests/register_leaf.rs and
       ``the_divider_clock_pin_is_held_at_typical`` in engine/src/build.rs

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - S1
     - Top-level registers have about 10 ps below them against 150 to 200 ps
       for a partition, so with equal stage counts and padding that adds no
       stage they are clocked over 100 ps early, which partition-to-register
       setup and register-to-partition hold then pay.
     - serious
     - The equal stage count applies to partition-port paths. Register-only
       branches may take extra stages, and their arrivals are reported
       against the common target.
     - the engine report's register errors against the target (first chip:
       -30 to +42 ps at SS in run ``trunk``, within 26 ps in ``trunk2``);
       engine test ``register_branches`` (far clusters on leaf branches,
       every port path at one stage count, each error against the target)
   * - S2
     - In ``half`` a coder holds ``ready`` for two master cycles, so a
       full-rate sender moves two words while the coder takes one, and a
       coder word is taken twice on the way out.
     - serious
     - A phase enable from the divider, high in ``func``, lets the
       coder-facing bus stages complete transfers only on master edges where
       the divided clock rises.
     - chip testbench in both modes
   * - S3
     - With the stage count fixed before padding needs are known, a branch
       with two private levels can offer 30 ps where 50 ps is needed, and the
       certificate then "proves" a reachable port unreachable.
     - serious
     - When the program is infeasible the engine rebuilds with more common
       levels and later branching, up to ``--max-extra-levels``, and reports
       each attempt; a port is listed only if every attempt fails.
     - the engine report's ``attempts``; engine unit tests of the retry in
       ``build::two_partitions``; the independent tests in
       ``stage_retry.rs`` are listed known misses, because their case now
       closes at the first stage count
   * - S4
     - ``eco`` read the change list of the first build, which holds neither
       refinement's padding nor the targets, and the commands could not
       resize, remove or replace guides.
     - serious
     - Every engine run reads and writes the complete tree file with targets,
       reserves and measured corrections, and the change list has ``resize``,
       ``remove``, ``detach``/``attach`` and ``clear_guides``.
     - engine test ``eco_absorbs_a_raised_latency...``, a listed known miss
