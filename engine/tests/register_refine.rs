mod common;

use calamansi::bundle::Bundle;
use calamansi::changes::{Change, ChangeList};
use calamansi::json::SinkKind;
use calamansi::report::{RegisterSpan, Report};
use calamansi::tree::{NodeKind, Tree};
use common::{build_files, time_trunk, Case};
use std::collections::{BTreeMap, BTreeSet};

/// The four-partition floorplan with three clusters of six flops along the
/// channel, each far enough from the others to take its own leaf net.
fn register_case(name: &str) -> Case {
    let case = Case::new(name);
    let mut registers = Vec::new();
    for (cluster, x0, y0) in [("west", 2160, 56700), ("middle", 88020, 56700), ("east", 226800, 56700)] {
        for column in 0..3 {
            for row in 0..2 {
                registers.push((format!("u_{cluster}_reg_{column}_{row}"), x0 + column * 2700, y0 + row * 540));
            }
        }
    }
    case.add_registers(&registers);
    case
}

/// Builds the case into `built` and writes the trunk into its bundle as
/// the export would see it after the change list is applied.
fn built(case: &Case) -> (Tree, Report) {
    let (tree, report) = build_files(case, "built", &[]);
    common::apply(case, &std::fs::read_to_string(case.path("built/changes.txt")).unwrap());
    (tree, report)
}

/// A measurement that reads every port at its modelled arrival plus
/// `port_error(corner, inst)`, and every register at its modelled arrival
/// plus `register_error(corner, inst)`, both in the late view only, so
/// that each error corrects the early view too.
fn measurement(report: &Report, port_error: impl Fn(&str, &str) -> f64, register_error: impl Fn(&str, &str) -> f64) -> serde_json::Value {
    let mut scenarios = Vec::new();
    let mut registers = Vec::new();
    for s in &report.scenarios {
        let ports: Vec<serde_json::Value> = s
            .ports
            .iter()
            .map(|p| serde_json::json!({"inst": p.inst, "pin": p.pin, "arrival_ps": p.arrival_ps + port_error(&s.corner, &p.inst)}))
            .collect();
        scenarios.push(serde_json::json!({"mode": s.mode, "corner": s.corner, "ports": ports}));
        let pins: Vec<serde_json::Value> = s
            .registers
            .iter()
            .map(|r| serde_json::json!({"inst": r.inst, "pin": r.pin, "arrival_ps": r.arrival_ps + register_error(&s.corner, &r.inst)}))
            .collect();
        registers.push(serde_json::json!({"mode": s.mode, "corner": s.corner, "view": "late", "registers": pins}));
    }
    serde_json::json!({"format": "calamansi-measure 1", "design": "chip", "scenarios": scenarios, "register_arrivals": registers})
}

struct Refined {
    code: i32,
    stderr: String,
    tree: Option<Tree>,
    report: Option<Report>,
    changes: Option<ChangeList>,
}

impl Refined {
    fn report(&self) -> &Report {
        self.report.as_ref().unwrap_or_else(|| panic!("refine exited {} and wrote no report: {}", self.code, self.stderr))
    }

    fn tree(&self) -> &Tree {
        self.tree.as_ref().unwrap()
    }

    fn changes(&self) -> &ChangeList {
        self.changes.as_ref().unwrap()
    }
}

fn refine(case: &Case, measured: &serde_json::Value, out: &str) -> Refined {
    let file = format!("{out}.json");
    std::fs::write(case.path(&file), measured.to_string()).unwrap();
    let run = case.run(&["refine", "--bundle", "bundle", "--tree", "built/tree.json", "--measured", &file, "--out", out]);
    let dir = case.path(out);
    Refined {
        code: run.status.code().unwrap_or(-1),
        stderr: String::from_utf8_lossy(&run.stderr).to_string(),
        tree: Tree::read(&dir.join("tree.json")).ok(),
        report: std::fs::read_to_string(dir.join("report.json")).ok().map(|t| serde_json::from_str(&t).unwrap()),
        changes: std::fs::read_to_string(dir.join("changes.txt")).ok().map(|t| ChangeList::parse(&t, "changes.txt").unwrap()),
    }
}

fn cluster(inst: &str) -> &str {
    inst.split('_').nth(1).unwrap_or("")
}

/// The west cluster measures 40 ps early at SS and 16 ps at FF, which puts
/// it outside the window around the corrected mean at SS.
fn west_early(corner: &str, inst: &str) -> f64 {
    match (corner, cluster(inst)) {
        ("slow", "west") => -40.0,
        ("fast", "west") => -16.0,
        _ => 0.0,
    }
}

fn window(bundle: &Bundle) -> f64 {
    0.03 * bundle.manifest.period_ps
}

fn half(span: &RegisterSpan) -> f64 {
    (span.mean_ps - span.min_ps).max(span.max_ps - span.mean_ps)
}

/// Earliest, mean and latest measured register arrival of each late
/// scenario, as `mode/corner/late`.
fn measured_spans(measured: &serde_json::Value) -> BTreeMap<String, (f64, f64, f64)> {
    let mut out = BTreeMap::new();
    for list in measured["register_arrivals"].as_array().unwrap() {
        let values: Vec<f64> = list["registers"].as_array().unwrap().iter().map(|r| r["arrival_ps"].as_f64().unwrap()).collect();
        let mean = values.iter().sum::<f64>() / values.len() as f64;
        let low = values.iter().copied().fold(f64::INFINITY, f64::min);
        let high = values.iter().copied().fold(f64::NEG_INFINITY, f64::max);
        out.insert(format!("{}/{}/late", list["mode"].as_str().unwrap(), list["corner"].as_str().unwrap()), (low, mean, high));
    }
    out
}

/// Buffers of a tree whose fanout holds a partition port or a clock-logic
/// input, and every other buffer, each with its driver's name.
fn driven_buffers(tree: &Tree, bundle: &Bundle) -> (BTreeSet<String>, BTreeMap<String, String>) {
    let trunk_sink = |name: &str| {
        bundle
            .sinks
            .iter()
            .any(|s| s.name() == name && matches!(s.kind, SinkKind::Partition | SinkKind::Logic))
    };
    let mut feeding = BTreeSet::new();
    for node in tree.nodes.iter().filter(|n| n.kind == NodeKind::Sink && trunk_sink(&n.name)) {
        let mut at = node.parent.clone();
        while let Some(name) = at {
            feeding.insert(name.clone());
            at = tree.node(&name).and_then(|n| n.parent.clone());
        }
    }
    let mut drivers = BTreeMap::new();
    for node in tree.nodes.iter().filter(|n| n.kind == NodeKind::Buffer) {
        let mut at = node.parent.clone();
        while let Some(name) = at {
            let parent = tree.node(&name).unwrap();
            if parent.kind != NodeKind::Steiner {
                drivers.insert(node.name.clone(), name.clone());
                break;
            }
            at = parent.parent.clone();
        }
    }
    (feeding, drivers)
}

/// What the specification asks of a register refinement that the ports
/// leave alone: changes are resizes and their guides only, every resized
/// buffer's driver reaches no partition port or clock-logic input, every
/// buffer that does keeps its master, the reserves stay, the report's
/// register nets are exactly the resized buffers, and its windows before
/// are the measured ones.
fn refine_problems(bundle: &Bundle, built: &Tree, measured: &serde_json::Value, refined: &Refined) -> Vec<String> {
    let mut problems = Vec::new();
    let (feeding, drivers) = driven_buffers(built, bundle);
    for change in &refined.changes().changes {
        if !matches!(change, Change::Design(_) | Change::Resize { .. } | Change::ClearGuides(_) | Change::Guide { .. }) {
            problems.push(format!("change {change:?} is no resize"));
        }
    }
    let mut resized = BTreeSet::new();
    for node in built.nodes.iter().filter(|n| n.kind == NodeKind::Buffer) {
        let now = refined.tree().node(&node.name).map(|n| n.master.clone()).unwrap_or_default();
        if now == node.master {
            continue;
        }
        resized.insert(node.name.clone());
        if feeding.contains(&node.name) {
            problems.push(format!("{} leads to a port and went from {} to {now}", node.name, node.master));
        }
        if drivers.get(&node.name).is_some_and(|d| feeding.contains(d)) {
            problems.push(format!("{} hangs from trunk net of {} and went from {} to {now}", node.name, drivers[&node.name], node.master));
        }
        if built.reserves.iter().any(|r| r.node == node.name) {
            problems.push(format!("reserve {} went from {} to {now}", node.name, node.master));
        }
    }
    let listed: BTreeSet<String> = refined.report().register_nets.iter().flatten().map(|n| n.driver.clone()).collect();
    if listed != resized {
        problems.push(format!("report lists {listed:?} as changed, the tree {resized:?}"));
    }
    let spans = measured_spans(measured);
    for w in &refined.report().register_windows {
        let name = format!("{}/{}/{}", w.mode, w.corner, w.view);
        let Some(&(low, mean, high)) = spans.get(&name) else { continue };
        let b = &w.before;
        if (b.min_ps - low).abs() > 1e-3 || (b.mean_ps - mean).abs() > 1e-3 || (b.max_ps - high).abs() > 1e-3 {
            problems.push(format!("{name} before {:.3}/{:.3}/{:.3} against measured {low:.3}/{mean:.3}/{high:.3}", b.min_ps, b.mean_ps, b.max_ps));
        }
    }
    problems
}

/// Register arrivals of a tree in the engine's model, by register and
/// scenario, with the tree file's corrections added.
fn corrected(bundle: &Bundle, tree: &Tree, corrections: &Tree) -> BTreeMap<(String, String), f64> {
    let (trunk, missing) = calamansi::refine::from_tree(bundle, tree).unwrap();
    assert!(missing.is_empty());
    let timed = time_trunk(bundle, &trunk).unwrap();
    let error: BTreeMap<(String, String), f64> = corrections.corrections.iter().map(|c| ((c.sink.clone(), c.scenario.clone()), c.delta_ps)).collect();
    timed
        .registers
        .into_iter()
        .map(|(key, a)| {
            let delta = error.get(&key).copied().unwrap_or_else(|| panic!("no correction of {} in {}", key.0, key.1));
            (key, a + delta)
        })
        .collect()
}

fn means(arrivals: &BTreeMap<(String, String), f64>) -> BTreeMap<String, f64> {
    let mut sums: BTreeMap<String, (f64, usize)> = BTreeMap::new();
    for ((_, scenario), a) in arrivals {
        let entry = sums.entry(scenario.clone()).or_default();
        entry.0 += a;
        entry.1 += 1;
    }
    sums.into_iter().map(|(k, (sum, count))| (k, sum / count as f64)).collect()
}

/// The limits the specification sets on the steps: the corrected mean
/// within W/2 of the measured mean, and no register that stood more than
/// W/2 from the measured mean taken more than 1 ps farther from it. The
/// report's windows after must be the corrected arrivals'.
fn step_problems(bundle: &Bundle, built: &Tree, refined: &Refined) -> Vec<String> {
    let w = window(bundle);
    let measured = corrected(bundle, built, refined.tree());
    let after = corrected(bundle, refined.tree(), refined.tree());
    let (start, end) = (means(&measured), means(&after));
    let mut problems = Vec::new();
    for (scenario, mean) in &start {
        if (end[scenario] - mean).abs() > 0.5 * w + 1e-6 {
            problems.push(format!("{scenario}: the mean moved {:+.2} ps", end[scenario] - mean));
        }
    }
    for ((register, scenario), a) in &measured {
        let mean = start[scenario];
        let now = (after[&(register.clone(), scenario.clone())] - mean).abs();
        if (a - mean).abs() > 0.5 * w && now > (a - mean).abs() + 1.0 + 1e-6 {
            problems.push(format!("{register} {scenario}: {:.2} ps from the measured mean, {now:.2} ps after", (a - mean).abs()));
        }
    }
    for win in &refined.report().register_windows {
        let scenario = format!("{}/{}/{}", win.mode, win.corner, win.view);
        if (win.after.mean_ps - end[&scenario]).abs() > 1e-3 {
            problems.push(format!("{scenario}: report's mean after {:.3} against {:.3}", win.after.mean_ps, end[&scenario]));
        }
    }
    problems
}

fn check<'a>(report: &'a Report, name: &str) -> &'a calamansi::report::Check {
    report.checks.iter().find(|c| c.name == name).unwrap_or_else(|| panic!("no check {name}"))
}

#[test]
fn a_register_cluster_measured_early_is_brought_back_inside_the_window_by_resizes_alone() {
    let case = register_case("register-refine-early");
    let (tree, report) = built(&case);
    let bundle = Bundle::load(&case.bundle()).unwrap();
    let measured = measurement(&report, |_, _| 0.0, west_early);
    let refined = refine(&case, &measured, "early");
    println!("{}", std::fs::read_to_string(case.path("early/report.txt")).unwrap_or_default());
    assert_eq!(refined.code, 0, "{}", refined.stderr);

    let problems = refine_problems(&bundle, &tree, &measured, &refined);
    assert!(problems.is_empty(), "{problems:#?}");
    let windows = &refined.report().register_windows;
    assert_eq!(windows.len(), 4, "one window for each corner and view");
    let slow = windows.iter().find(|w| w.corner == "slow" && w.view == "late").unwrap();
    assert!(half(&slow.before) > window(&bundle), "the measured window {:.2} ps is already inside", half(&slow.before));
    for w in windows {
        assert!(half(&w.after) <= window(&bundle) + 1e-6, "{}/{}/{} {:.2} ps after", w.mode, w.corner, w.view, half(&w.after));
        assert!(half(&w.after) <= half(&w.before) + 1e-6, "{}/{}/{} wider after", w.mode, w.corner, w.view);
    }
    assert!(check(refined.report(), "register window").pass);
    assert!(!refined.report().register_nets.as_ref().unwrap().is_empty());
    let problems = step_problems(&bundle, &tree, &refined);
    assert!(problems.is_empty(), "{problems:#?}");
}

#[test]
fn no_step_moves_the_mean_past_half_the_window_or_takes_an_outer_register_farther_out() {
    // the west cluster early at SS and the middle one late at FF, both
    // beyond half the window, so that a step that narrows one scenario
    // could trade the other's outer registers
    let case = register_case("register-refine-limits");
    let (tree, report) = built(&case);
    let bundle = Bundle::load(&case.bundle()).unwrap();
    let error = |corner: &str, inst: &str| match (corner, cluster(inst)) {
        ("slow", "west") => -40.0,
        ("fast", "west") => -6.0,
        ("slow", "middle") => 6.0,
        ("fast", "middle") => 24.0,
        _ => 0.0,
    };
    let measured = measurement(&report, |_, _| 0.0, error);
    let refined = refine(&case, &measured, "limits");
    println!("{}", std::fs::read_to_string(case.path("limits/report.txt")).unwrap_or_default());
    assert!(matches!(refined.code, 0 | 1), "{}", refined.stderr);
    let mut problems = refine_problems(&bundle, &tree, &measured, &refined);
    problems.extend(step_problems(&bundle, &tree, &refined));
    assert!(problems.is_empty(), "{problems:#?}");
    for w in &refined.report().register_windows {
        assert!(half(&w.after) <= half(&w.before) + 1e-6, "{}/{}/{} wider after", w.mode, w.corner, w.view);
    }
}

#[test]
fn register_errors_are_kept_in_the_tree_file_as_measured_corrections() {
    let case = register_case("register-refine-kept");
    let (_, report) = built(&case);
    let measured = measurement(&report, |_, _| 0.0, west_early);
    let refined = refine(&case, &measured, "kept");
    assert!(matches!(refined.code, 0 | 1), "{}", refined.stderr);
    let corrections = &refined.tree().corrections;
    for scenario in ["func/slow/late", "func/slow/early", "func/fast/late", "func/fast/early"] {
        let corner = scenario.split('/').nth(1).unwrap();
        for inst in ["u_west_reg_0_0", "u_middle_reg_1_1", "u_east_reg_2_0"] {
            let sink = format!("{inst}/CLK");
            let found = corrections.iter().find(|c| c.sink == sink && c.scenario == scenario);
            let Some(found) = found else { panic!("no correction of {sink} in {scenario}") };
            assert!((found.delta_ps - west_early(corner, inst)).abs() < 1e-6, "{sink} {scenario}: {}", found.delta_ps);
        }
    }
}

#[test]
fn an_error_shared_by_every_register_changes_what_no_error_changes() {
    let case = register_case("register-refine-shared");
    let (_, report) = built(&case);
    let none = refine(&case, &measurement(&report, |_, _| 0.0, |_, _| 0.0), "none");
    let shared = refine(&case, &measurement(&report, |_, _| 0.0, |c, _| if c == "slow" { 25.0 } else { 12.0 }), "shared");
    assert_eq!(none.code, shared.code, "{}", shared.stderr);
    assert_eq!(none.changes().to_text(), shared.changes().to_text());
    for (a, b) in none.report().register_windows.iter().zip(&shared.report().register_windows) {
        assert!((half(&a.after) - half(&b.after)).abs() < 1e-6, "{}/{}: {} against {}", a.corner, a.view, half(&a.after), half(&b.after));
    }
}

#[test]
fn a_measurement_without_register_arrivals_leaves_the_register_nets_as_built() {
    let case = register_case("register-refine-absent");
    let (_, report) = built(&case);
    let mut measured = measurement(&report, |_, _| 0.0, west_early);
    measured.as_object_mut().unwrap().remove("register_arrivals");
    let refined = refine(&case, &measured, "absent");
    assert_eq!(refined.code, 0, "{}", refined.stderr);
    assert_eq!(refined.changes().changes.len(), 1, "{}", refined.changes().to_text());
    assert!(refined.report().register_nets.is_none());
    assert!(refined.report().register_windows.is_empty());
}

#[test]
fn a_register_missing_from_the_measurement_or_the_tree_is_refused() {
    let case = register_case("register-refine-missing");
    let (_, report) = built(&case);
    let mut missing = measurement(&report, |_, _| 0.0, |_, _| 0.0);
    missing["register_arrivals"][0]["registers"].as_array_mut().unwrap().retain(|r| r["inst"] != "u_east_reg_1_0");
    let refined = refine(&case, &missing, "missing");
    assert_eq!(refined.code, 2);
    assert!(refined.stderr.contains("no arrival of register u_east_reg_1_0/CLK"), "{}", refined.stderr);
    assert!(refined.report.is_none() && refined.changes.is_none(), "refine wrote output on bad input");

    let mut unknown = measurement(&report, |_, _| 0.0, |_, _| 0.0);
    unknown["register_arrivals"][0]["registers"]
        .as_array_mut()
        .unwrap()
        .push(serde_json::json!({"inst": "u_gone_reg", "pin": "CLK", "arrival_ps": 500.0}));
    let refined = refine(&case, &unknown, "unknown");
    assert_eq!(refined.code, 2);
    assert!(refined.stderr.contains("register u_gone_reg/CLK is not in the tree"), "{}", refined.stderr);
}

#[test]
fn ports_over_the_stop_and_a_register_error_are_corrected_together_on_their_own_nets() {
    let case = register_case("register-refine-both");
    let (tree, report) = built(&case);
    let bundle = Bundle::load(&case.bundle()).unwrap();
    // u_tile1 measures 21 ps late at SS and 18 ps at FF, over the stop
    let measured = measurement(&report, |c, i| if i == "u_tile1" { if c == "slow" { 21.0 } else { 18.0 } } else { 0.0 }, west_early);
    let refined = refine(&case, &measured, "both");
    println!("{}", std::fs::read_to_string(case.path("both/report.txt")).unwrap_or_default());
    assert!(matches!(refined.code, 0 | 1), "{}", refined.stderr);
    let report = refined.report();
    assert!(check(report, "measured skew").detail.contains("so the tree is corrected"));
    for w in &report.register_windows {
        assert!(half(&w.after) <= window(&bundle) + 1e-6, "{}/{}/{} {:.2} ps after", w.mode, w.corner, w.view, half(&w.after));
    }
    assert!(check(report, "register window").pass, "{}", check(report, "register window").detail);
    let registers_below = |name: &str| -> bool {
        refined.tree().nodes.iter().any(|n| {
            n.role == "register" && {
                let mut at = n.parent.clone();
                let mut found = false;
                while let Some(p) = at {
                    if p == name {
                        found = true;
                        break;
                    }
                    at = refined.tree().node(&p).and_then(|m| m.parent.clone());
                }
                found
            }
        })
    };
    let listed: BTreeSet<String> = report.register_nets.iter().flatten().map(|n| n.driver.clone()).collect();
    for node in tree.nodes.iter().filter(|n| n.kind == NodeKind::Buffer) {
        let now = &refined.tree().node(&node.name).unwrap().master;
        if *now != node.master && !listed.contains(&node.name) {
            // a port's resize never touches a net that times registers
            assert!(!registers_below(&node.name), "{} above registers went from {} to {now} for the ports", node.name, node.master);
        }
    }
}
