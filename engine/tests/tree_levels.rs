mod common;

use calamansi::bundle::Bundle;
use calamansi::json::SinkKind;
use calamansi::report::Report;
use calamansi::tree::{Node, NodeKind, Tree};
use common::{build_files, path_up, two_mode_case, Case};

/// Disagreements between the stage count of every root-to-port path taken
/// from the tree's structure, the same count taken from the nodes' levels,
/// and the report. Levels count stages up from the port: the port is 0 and
/// its own last stage is 1.
fn level_problems(tree: &Tree, bundle: &Bundle, report: &Report) -> Vec<String> {
    let mut problems = Vec::new();
    for (m, mode) in bundle.modes.iter().enumerate() {
        let mode = &mode.name;
        for sink in bundle.sinks.iter().filter(|s| s.kind == SinkKind::Partition && s.active(m)) {
            let port = sink.name();
            let path = match path_up(tree, bundle, mode, &port) {
                Ok(path) => path,
                Err(e) => {
                    problems.push(e);
                    continue;
                }
            };

            // from the structure
            let stages: Vec<&Node> = path.iter().filter(|n| matches!(n.kind, NodeKind::Buffer | NodeKind::Logic)).copied().collect();
            let counted = stages.len() as u32;

            // from the levels
            if path[0].level != 0 {
                problems.push(format!("{mode}: port {port} has level {}", path[0].level));
            }
            for (below, node) in stages.iter().enumerate() {
                if node.level != below as u32 + 1 {
                    problems.push(format!("{mode}: {} is stage {} above {port} but has level {}", node.name, below + 1, node.level));
                }
            }
            let by_level = stages.last().map_or(0, |n| n.level);
            if by_level != counted {
                problems.push(format!("{mode}: {port} has {counted} stages on its path but its top stage has level {by_level}"));
            }

            // from the report
            if report.stages.get(mode) != Some(&counted) {
                problems.push(format!("{mode}: report gives {:?} stages, {port} has {counted}", report.stages.get(mode)));
            }
            let scenarios: Vec<_> = report.scenarios.iter().filter(|s| &s.mode == mode).collect();
            if scenarios.len() != bundle.corners.len() {
                problems.push(format!("{mode}: report has {} scenarios for {} corners", scenarios.len(), bundle.corners.len()));
            }
            for s in scenarios {
                match s.ports.iter().find(|p| p.inst == sink.inst && p.pin == sink.pin) {
                    Some(p) if p.stages == counted => {}
                    Some(p) => problems.push(format!("{mode}/{}: report gives {port} {} stages, the tree {counted}", s.corner, p.stages)),
                    None => problems.push(format!("{mode}/{}: {port} is not in the report", s.corner)),
                }
            }
        }
    }
    problems
}

/// Clock-logic inputs whose level is not their cell's. With `trunk_fed`
/// only the inputs that the engine's own nets drive are looked at.
/// Returns the problems and how many inputs were looked at.
fn logic_input_problems(tree: &Tree, bundle: &Bundle, trunk_fed: bool) -> (Vec<String>, usize) {
    let mut problems = Vec::new();
    let mut looked = 0;
    for sink in bundle.sinks.iter().filter(|s| s.kind == SinkKind::Logic) {
        let name = sink.name();
        let Some(input) = tree.node(&name) else {
            problems.push(format!("clock-logic input {name} is not in the tree"));
            continue;
        };
        let parent = input.parent.as_deref().and_then(|p| tree.node(p));
        let from_trunk = parent.is_some_and(|p| matches!(p.kind, NodeKind::Root | NodeKind::Buffer | NodeKind::Steiner));
        if trunk_fed && !from_trunk {
            continue;
        }
        looked += 1;
        match tree.node(&sink.inst) {
            Some(cell) if cell.kind == NodeKind::Logic && cell.level > 0 && input.level == cell.level => {}
            Some(cell) => problems.push(format!("{name} has level {} and its cell {} level {}", input.level, cell.name, cell.level)),
            None => problems.push(format!("clock-logic cell {} is not in the tree", sink.inst)),
        }
    }
    (problems, looked)
}

fn assert_levels(case: &Case) -> (Tree, Report) {
    let bundle = case.load().unwrap();
    let (tree, report) = build_files(case, "out", &[]);
    let problems = level_problems(&tree, &bundle, &report);
    assert!(problems.is_empty(), "{}", problems.join("\n"));
    let (problems, _) = logic_input_problems(&tree, &bundle, true);
    assert!(problems.is_empty(), "{}", problems.join("\n"));
    (tree, report)
}

#[test]
fn stage_counts_from_tree_structure_levels_and_report_agree_in_both_modes() {
    let case = two_mode_case("levels-two-modes");
    let bundle = case.load().unwrap();
    let (tree, report) = assert_levels(&case);
    assert_eq!(report.stages.len(), 2, "{:?}", report.stages);
    let (_, looked) = logic_input_problems(&tree, &bundle, true);
    assert!(looked >= 2, "the mux bypass input and the divider clock must both be fed by the trunk, {looked} were");

    // a stage one level off is seen
    let mut planted = tree.clone();
    let stage = planted.nodes.iter_mut().find(|n| n.kind == NodeKind::Buffer && n.level == 2).unwrap();
    stage.level = 3;
    assert!(!level_problems(&planted, &bundle, &report).is_empty(), "a buffer one level off passed");

    // and so is a clock-logic input without its level
    let mut planted = tree.clone();
    let input = planted.nodes.iter_mut().find(|n| n.name == "u_div/CLK").unwrap();
    input.level = 0;
    assert!(!logic_input_problems(&planted, &bundle, true).0.is_empty(), "u_div/CLK at level 0 passed");

    // and a report whose count disagrees
    let mut wrong = report.clone();
    wrong.scenarios[0].ports[0].stages += 1;
    assert!(!level_problems(&tree, &bundle, &wrong).is_empty(), "a report one stage off passed");
}

#[test]
fn stage_counts_from_tree_structure_levels_and_report_agree_with_four_partitions_and_registers() {
    let case = Case::new("levels-chip");
    let (tree, _) = assert_levels(&case);
    assert!(tree.nodes.iter().any(|n| n.role == "leaf"), "the case must hold a register leaf");
}

#[test]
fn every_clock_logic_input_carries_its_cell_level_in_the_tree_file() {
    let case = two_mode_case("levels-kept-input");
    let bundle = case.load().unwrap();
    let (tree, _) = build_files(&case, "out", &[]);
    let (problems, looked) = logic_input_problems(&tree, &bundle, false);
    assert_eq!(looked, 3);
    assert!(problems.is_empty(), "{}", problems.join("\n"));
}
