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
       first chip fails on 32 nets of ``trunk8`` (runs/trunk-first.md), and
       on 8 of 131 nets when ``trunk7`` is routed again with the latest
       guides (runs/engine-guides.md), a listed miss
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
       refinement round; 4.1 to 7.7 ps before any round in ``trunk8``);
       rerun noise 0.0 ps from the unedited baselines ``base3`` and
       ``rerun3``, and ``base7`` and ``rerun7``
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
     - engine test ``two_modes_share_one_target_per_corner...`` with a
       divider clock-to-output of 80 ps at SS and 40 ps at FF, passing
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
       listed known miss, because its tile holds no reserve;
       ``eco_absorbs_a_reserved_rise_and_a_moved_port...`` (a rise of 15 ps
       at SS and 9.4 ps at FF on a port whose reserve holds a detour, and a
       moved port), passing; second release drop: *open*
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
     - the engine report's register window and its check (engine test
       ``registers_outside_their_window_fail_the_build``); engine test
       ``register_branches`` (far clusters on leaf branches, every port path
       at one stage count); the directed test
       ``lone_register_cluster_far_from_the_partitions_is_brought_to_the_common_target``,
       a listed known miss (-10.10 to -10.23 ps at SS), and its neighbour for the
       cluster nearest the root, a listed known miss (+6.13 to +6.89 ps at
       FF on 15 stages against the ports' 3); the routed window of
       ``trunk8`` (-37.5 / +28.3 ps at SS, runs/trunk-first.md), which the
       third review takes up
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
       ``build::two_partitions``; in ``stage_retry.rs`` the case out of reach
       of every retry, listed with certificates that hold, passes, and the
       two old cases (closed at the first stage count) and the one-retry case
       (no attempt closes it) are listed known misses; an offset of 35 ps at
       SS that one more level meets, and the case out of reach of every retry
       proved over its subtree with no padding refuting it, both passing
   * - S4
     - ``eco`` read the change list of the first build, which holds neither
       refinement's padding nor the targets, and the commands could not
       resize, remove or replace guides.
     - serious
     - Every engine run reads and writes the complete tree file with targets,
       reserves and measured corrections, and the change list has ``resize``,
       ``remove``, ``detach``/``attach`` and ``clear_guides``.
     - engine test ``eco_absorbs_a_raised_latency...``, a listed known miss;
       ``eco_absorbs_a_reserved_rise_and_a_moved_port...``, passing

Third review
------------

The build now aims at the lowest common target and balances the top's
registers into a window around their own mean. This review worked that change
through the first chip's figures. The fixes of T5, T6 and T7 are in the
specification, the others not yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - T1
     - Nothing bounds how far the registers' mean stands from the common
       target, while the sections on the common target and the bars still
       say that registers answer to it. On ``trunk8`` the model put the mean
       60.3 ps before the 559.9 ps target at SS and the routed chip 41 ps
       before the ports, and its earliest register stood 37.5 ps before the
       mean, so 79 ps before the partitions. Every ps of it comes off the
       375 ps that a partition's output budget leaves the top for
       partition-to-register setup, and adds to register-to-partition hold
       at FF, where the partitions' minimum input delay is 0. A drop that
       raises the latest partition's latency by 50 ps (the top of R8's range)
       with no reserve left (T7) moves the target 50 ps and, as refine does,
       leaves the register nets, so the offset reaches 110 ps, the case of S1.
     - serious
     - Registers answer to their own mean, and its offset from the target is
       reported per corner and held within W. Stages cut in above the whole
       register tree close the offset, because they delay every register
       alike and keep the window. Eco moves the offset back with the target
       the same way.
     - *open*; a fix in the engine, run on the first chip as ``trunk11``, lost 6 of 29 bars and was not merged (runs/chip-first-grid.md); the offset is now reported by the check ``register offset`` (engine/tests/register_offset.rs), and an aim of 3.75 ps (``trunk16``) cost 0.5 ps of setup and 2.9 ps of hold, since the top's worst paths do not reach a partition (runs/chip-first-offset.md)
   * - T2
     - The 7.5 ps left for the model's error on register arrivals is less
       than measured. The ``trunk8`` build placed its registers from -16.6 to
       +16.3 ps of the mean at SS and -15.0 to +10.9 ps at FF, and the routed
       chip measured -37.5 to +28.3 and -28.0 to +20.8 ps, an error of
       9.9 to 20.9 ps per edge (``tgt1``: 15.4 ps at FF). ``trunk8`` itself
       stands 7.5 ps over the 30 ps that the specification states, and a
       register that the build accepts at -22.5 ps would measure about
       -43 ps, over signoff's 37.5 ps too. Refinement never touches register
       nets, and ``tests/e2e/compare.py`` reports the window with no bar.
     - serious
     - Refinement corrects register arrivals by their measured errors on
       nets that reach only registers. Until that holds, W is the limit less
       the measured error (16.5 ps). Signoff's timing is run on every release
       trunk run, since its clock check is the judge of the window.
     - specification, Refine (register trees); engine tests in
       engine/tests/register_refine.rs, passing. On ``trunk15``'s
       measurement the sizes that fit leave func FF at +25.0 ps, over W
       (runs/engine-register-refine.md), so the row stays *open*; not
       routed or signed off. A build with W at 16.5 ps (``trunk17``)
       halved the measured window at func SS (-13.4 / +15.3 ps) but missed
       the same two timing bars (runs/chip-first-offset.md)
   * - T3
     - The engine's mean is not the one that signoff checks. The engine takes
       every top register (1750 clock pins on the first chip), while signoff
       holds the registers on port paths (346) to their mean. With 300 of
       them at -22 ps and 46 at +22 ps of the engine's mean, every register
       is inside W, their own mean is -16.2 ps, and the latest stand 38.2 ps
       from it, over signoff's 37.5 ps. Signoff's mean register arrival, from
       which the port budgets count, also read 653.8 ps at SS on
       ``trunk6-r1`` against 697.1 ps for the top's registers in the
       measurement (``base6``: 436.8 against 473.1 ps), so the budgets do not
       count from the mean that the window is centred on.
     - serious
     - The bundle marks the registers on port paths, and the engine centres
       and checks its window on them, per mode and corner, in the view and
       with the reference that signoff uses. The specification states that
       reference once.
     - *open*; a fix in the engine, run on the first chip as ``trunk11``, lost 6 of 29 bars and was not merged (runs/chip-first-grid.md)
   * - T4
     - The specification reads signoff's limit as the smaller of 5% of the
       period and 30 ps, but signoff on the first chip reported a limit of
       37.5 ps at 750 ps. ``--register-window`` takes any fraction, so 0.05
       gives a window of 37.5 ps that the engine passes and that leaves
       nothing for the error of T2.
     - minor
     - State the limit that signoff applies (37.5 ps at 750 ps) and carry it
       in the bundle. The engine rejects with exit 2 a window above the limit
       less the stated allowance for model error.
     - *open*; a fix in the engine, run on the first chip as ``trunk11``, lost 6 of 29 bars and was not merged (runs/chip-first-grid.md)
   * - T5
     - Eco has no rule for the register window. When a drop raises the
       latest partition by 50 ps beyond its reserve (R8), eco retargets and
       pads every other branch by about 50 ps. Padding drawn on a trunk edge
       above a register subtree moves those registers 50 ps while the rest
       stay, so they leave the 22.5 ps window on a branch that the drop did
       not change. The reference is also a mean of the new netlist, so any
       added or removed register moves every kept register's distance.
     - serious
     - Eco, like refine, pads no edge on a net that reaches registers, apart
       from the stages above the whole register tree that T1 uses. The tree
       file keeps the build's register mean per mode, corner and view as a
       held reference, new leaves are balanced to it, and eco names every
       register branch it had to touch.
     - specification, Netlist drop (held ``register_reference``, check
       ``register branches touched``); engine tests in
       engine/tests/eco_registers.rs: the reference per mode, corner and
       view, the window judged against it, a tree file without it, a new
       register on a leaf net, and no register branch padded or resized
       when eco moves the targets, passing; registers taken out of the
       bundle and a register branch whose registers are all gone, passing.
       Engine test ``eco_absorbs_a_raised_latency...`` stays a listed known
       miss
   * - T6
     - The own-branch certificate refutes a program with the shared elements
       held, so it proves no unreachability. Port A needs +10 ps at SS and
       +2 ps at FF (a ratio of 5) and its branch offers ratios of 1.6 to 2.0,
       so the certificate says unreachable. Sizing up the buffer above A and
       its neighbour B (the weak driver beside the mux) speeds both by 24 and
       15 ps, B is padded back by 24 and 15 ps, and A by 34 and 17 ps, which
       puts A at +10 and +2 ps. The whole-path case holds the common targets,
       and raising both by 24 and 15 ps with every other port padded along
       at 1.6 reaches A the same way. After refine recentres the targets at
       the measured common arrival (+54.8 ps at SS on ``tgt1-r1``) the
       targets that a build certificate held no longer stand.
     - serious
     - A port is listed unreachable only when the program over the subtree
       below its highest shared element, with every port of that subtree in
       its window and the targets free above their floors, is infeasible.
       Otherwise it is a build miss. Refine and eco prove again against
       their own targets.
     - specification, Ports outside the window (the subtree program and its
       certificate); engine tests in engine/tests/out_of_reach.rs check each
       proof's subtree, ports and floors against the tree file and report,
       and search the engine's own model for padding that refutes it. The
       review's case (a port 10 ps short at SS and at most 2 ps at FF) passes,
       since the proof now offers load and wire on every edge of its subtree
       and confirms each solution in the model. Five tests that held proofs
       of the 150 / 60 ps and 40 / 16 ps cases are listed known misses: the
       model reaches those ports, the first by loading a tile port to its
       slew limit, where its SS latency rises far faster than at FF
   * - T7
     - Sizing up the latest ports' paths leaves no exception for the reserve
       of R8, a last private stage one size down on each target-setting
       branch. ``u_coder1`` sets both floors (417.0 and 233.6 ps), so once
       its last stage is sized up, a drop that raises its latency by 15 ps at
       SS moves the target and every other branch, the case of R8.
     - serious
     - The size-up step leaves each target-setting branch's last private
       stage one size below the size it would choose, and the report gives
       every reserve in ps.
     - specification, Reserve (the ``reserves`` report key and line); engine
       tests in engine/tests/reserve.rs: the reserve one size below its
       release master, every reserve in ps against the model and every
       ``none`` against its reason, eco releasing it for a rise equal to it,
       refine's report inside the stop, passing; a smaller rise absorbed in
       its own branch, a listed known miss, because the tile's private edges
       take no hairpin. R8's engine test ``eco_absorbs_a_raised_latency...``
       stays a listed known miss, because its tile holds no reserve
   * - T8
     - Refine lets a target move from the measured common arrival only as
       far as keeps every register inside the build's register error, which
       no longer exists against the target. Read against the target, the
       rule rejects its own starting point. On ``trunk8`` the registers
       stood 44.0 to 76.9 ps before the target at SS in the model, and
       recentring on the ports' measured mean error (+32.4 ps) would put them
       76.4 to 109.3 ps before it. Read against the mean, the rule never
       binds, and the target may rise as far as the ports need while the
       offset of T1 grows.
     - minor
     - Drop the register clause from refine, whose register nets stay as
       built, and bound the target's move by the offset limit of T1.
     - *open*; a fix in the engine, run on the first chip as ``trunk11``, lost 6 of 29 bars and was not merged (runs/chip-first-grid.md)
