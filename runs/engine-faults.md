# Engine faults shown by the independent tests

The engine tests in `engine/tests/` are written from the specification, and
five of their cases failed on the build. Each fault below was fixed with a
unit test in the engine's own module, and each of those tests was seen to
fail on the commit before its fix. Only the engine was run: the chip flow,
the reduced chip end to end and the planted-fault suite were not.

Most figures come from the tests' two-partition case: the hand-made chip
bundle in `tests/cases/engine/chip` cut down to the N tile (`u_tile0`) and
the stream mux (`u_dmux`), as the tests' `small` builder does. In the table
the stream mux's latency is lowered by D at both corners, so it needs D more
trunk delay than at D = 0, where it is already 16.5 ps earlier than the tile
at SS. Each cell gives the engine's own skew at SS and FF and the stage
counts tried.

    calamansi-cts build --bundle CASE --out OUT

| D | 2b7d85e (before) | a232919 (faults 1, 2) | 3c19429 (all five) |
|---|---|---|---|
| 0 ps | 17.86 / 7.46 ps, 3 4 5 | 6.50 / 6.00 ps, 3 | 6.50 / 6.00 ps, 3 |
| 10 ps | 27.86 / 17.46 ps, 3 4 5 | 8.94 / 2.46 ps, 3 | 7.78 / 1.86 ps, 3 4 |
| 20 ps | 37.86 / 27.46 ps, 3 4 5 | 6.06 / 5.49 ps, 3 | 6.09 / 5.56 ps, 3 |
| 26 ps | 43.86 / 33.46 ps, 3 4 5 | 11.97 / 3.05 ps, 3 4 5 | 8.52 / 4.10 ps, 3 4 |
| 32 ps | 49.86 / 39.46 ps, 3 4 5 | 17.97 / 9.05 ps, 3 4 5 | 6.23 / 4.09 ps, 3 4 5 |
| 40 ps | 57.86 / 47.46 ps, 3 4 5 | 26.09 / 16.81 ps, 3 4 5 | 14.64 / 12.43 ps, 3 4 5 |

The engine's target is 9.00 ps (0.40 B). Before the fixes the SS spread was
exactly 17.86 ps + D, so nothing slowed the stream mux. In the last column
every bar of the build is met up to D = 32 ps. At D = 28 and 30 ps, which
the table leaves out, the skew target is met at 4 stages but one net ends
0.2 ps over the slew limit (see Open). At D = 40 ps every attempt misses and
no port is listed, because each port's own path could still reach the
window.

## 1. No padding on the early side of a merge

The merge buffer stood in the same gcell as the tile's last stage, so the
tile's edge was one gcell long and the stream mux's edge took the whole
26 um. A hairpin needs a straight run of three gcells, and the only such run
on the stream mux's edge starts at the driver's gcell. The hairpin search
kept clear of every gcell of the sibling edge with a margin, and the
sibling edge lay entirely in that shared gcell, so no hairpin fitted. The
edge had no wire element, the merge's planned padding was dropped when the
detours were drawn, and only size steps were left, which at these light
loads make the branch faster.

A gcell that the sibling edge shares with the edge itself is no longer
fenced (`detour_avoid`). With wire on that side the program then sized the
tile's last stage up to BUFx8 together with wire elsewhere on the net, and
the tile's port slew fell to 9.8 ps at FF, below its table's 10 ps. Each
element was probed alone and passed, so the program's port-slew guard now
keeps the same 5% above the table's low edge that the last stages are sized
to (`balance_within`). The case moves from 17.86 / 7.46 ps to 6.50 / 6.00 ps,
and its trunk capacitance at SS from 37.3 to 49.6 fF, the padding it lacked.

Unit test: `build::two_partitions::the_early_branch_of_a_merge_is_padded_too`
(D = 0, 10 and 20 ps). The independent test `eco_command_writes_its_four_files`
now passes, because the build it starts from meets its bars and eco exits 0,
so its ignore line was removed.

## 2. Kept-net inputs at level 0

The block in `topology` that joins clock-logic cells through their kept
nets connected the input but never set its level, and the levels were
worked out only after it. The levels now come first and each kept input
takes its cell's level. On the first chip `u_clkmux/B1` goes from 0 to 4 and
`u_div_buf/A` from 0 to 5 in the tree file, and the report is unchanged.

Unit test: `build::modes::an_input_on_a_kept_net_takes_its_cell_level`. The
independent test `every_clock_logic_input_carries_its_cell_level_in_the_tree_file`
passes and its ignore line was removed.

## 5. Buffer sites under a one-layer blockage

This fault is recorded before the third because its fix was committed first:
with the retry of fault 3, a later attempt on the four-partition case with
far register clusters asked for a buffer under the M6 blockage and stopped
the build, which broke a passing test. `promote_at` tried the 64 free site
runs nearest the asked point, and under a 30 um blockage all of them lie
under it. When those fail it now takes the nearest open gcells in turn (up
to 64) and the nearest free run inside each.

Unit test: `dme::tests::a_buffer_asked_for_under_a_blocked_layer_goes_to_the_nearest_open_gcell`
(40 um of M6 over every row of the sample bundle). The independent test
`register_cluster_under_a_one_layer_routing_blockage_is_reached` passes and
its ignore line was removed.

## 3. A stage retry that never helps

A retry with more stages added its levels above the first branching, so the
private branches, and with them the padding elements, stayed the same: at
D = 26 ps the three attempts gave 11.97, 12.10 and 12.10 ps. Following the
second review's case S3, a retry now also branches later. `topology` takes
the number of extra levels, and every partition port keeps that many more
stages of its own before it may join another, below a clock-logic cell too,
whose subtree grows by the same count.

At D = 30 ps the first such retry met the skew with about 97 um of hairpins
on the edge above the first branching and a slew of 158.5 ps there, over the
144 ps limit. Wire
on an edge that every port shares moves every port alike and only buys
second-order gains from the slew it hands down, so `knobs` no longer offers
it. At D = 26 ps the retry is now met at 4 stages (12.09 ps at 3).

Unit test: `build::two_partitions::a_retry_with_one_more_stage_branches_later_and_balances`.

## 4. Ports listed without a proof

Every port outside the window was listed out of bound, and when its
whole-path program had a solution it carried a `feasible_alone` note in
place of a certificate. A port is now listed only when that program has no
solution, with its certificate, and any other miss is left to the engine
skew check (`build_report`, `path_certificate`).

Unit test: `build::two_partitions::only_a_port_whose_path_program_has_no_solution_is_listed`
(no port listed at D = 40 ps with no extra level, and `u_tile1/clk` of the
two-mode sample listed with its multipliers).

## First chip

Each fix was built on a copy of the first chip's bundle
(`build/chip/first/bundle`) and compared with the run `trunk3`, which the
commit before the fixes reproduces exactly.

| run | skew func SS / FF | skew half SS / FF | stages | trunk C at SS | checks failed | run time |
|---|---|---|---|---|---|---|
| trunk3 (2b7d85e) | 7.10 / 7.45 ps | 7.10 / 7.46 ps | 8 | 206.5 fF | net slew | 12.4 s |
| 8bc8590 (fault 1) | 7.10 / 7.45 ps | 7.10 / 7.46 ps | 8 | 206.5 fF | net slew | 14.9 s |
| a232919 (fault 2) | 7.10 / 7.45 ps | 7.10 / 7.46 ps | 8 | 206.5 fF | net slew | 12.3 s |
| 3c19429 (all five) | 7.10 / 7.45 ps | 7.10 / 7.46 ps | 8 | 206.5 fF | net slew | 12.4 s |

The only difference is `u_tile3/clk` at SS, 651.72 ps before and 651.71 ps
after the first fix. The first attempt meets the engine's target, so the
retry, site and listing fixes do not come into play. The failed check is
older than these fixes: `ctr_net_3607`, a 253 um net driven by a BUFx16f at
the top of the tree, reaches 150.2 ps at SS against 144 ps.

With the stream mux's latency lowered by 30 ps on a copy of the bundle, the
commit before the fixes and 3c19429 both meet the target at 8 stages (7.49
and 7.63 ps worst, trunk 210.0 and 214.5 fF at SS). Lowered by 60 ps, both
give the same trunk (7.27 ps, 223.7 fF). No retry was needed in either, so
the retry has not been tried on this chip.

## Open

The two stage-retry tests in `engine/tests/stage_retry.rs` stay ignored.
Their case (the stream mux 25 ps later than the tile at SS and 10 ps at FF)
is now met at the first count, 7.32 ps at 2 stages, so it no longer needs a
retry or a certificate. Raised to 40 and 16 ps it fails at 2 stages and is
met at 3, and raised to 50 and 20 ps with no extra level it lists six port
scenarios with certificates. Those cases were run with the engine alone, not
through the tests.

A retry attempt can still end just over the slew limit after its last
hairpins are drawn: the tile and stream mux case at D = 28 and 30 ps meets
the skew target at 4 stages with one net at 144.2 ps against 144 ps, because the last
hairpin is drawn a whole gcell long, past the plan. The attempt is reported
as met while the net slew check fails, since the attempts are judged on
the window and the slew limit at topology time only.

The independent tests for two modes and for eco with a raised latency fail
as before (u_dmux 538.1 against 573.5 ps at SS between the modes, and
targets moved by eco). The refine test on stored arrivals used to stop at
its own set-up: the build it starts from had the stream mux 17.9 ps early,
so the planted 32 ps error left only 14.1 ps of spread, under the 20.25 ps
stop. It now reaches refine, which leaves 24.27 ps at SS. The refine unit test stays a known miss.
