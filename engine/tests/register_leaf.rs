mod common;

use calamansi::build::{self, Options};
use calamansi::tree::{NodeKind, Tree};
use common::Case;

const BUFX2: &str = "BUFx2_ASAP7_75t_R";

/// Twenty flops of one leaf cluster, five columns 5.4 um apart on four rows
/// of the channel.
fn with_cluster(name: &str) -> Case {
    let case = Case::new(name);
    let mut registers = Vec::new();
    for column in 0..5 {
        for row in 0..4 {
            registers.push((format!("u_line_reg_{column}_{row}"), 41040 + column * 5400, 51300 + row * 540));
        }
    }
    case.add_registers(&registers);
    case
}

/// Pin and wire capacitance a leaf buffer drives, from the tree file.
fn leaf_load(tree: &Tree, leaf: &str, pin_ff: f64, wire_ff_per_um: f64) -> f64 {
    let mut load = 0.0;
    let mut open = vec![leaf.to_string()];
    while let Some(name) = open.pop() {
        for child in tree.children(&name) {
            let edge = tree.edges.iter().find(|e| e.to == child.name).unwrap();
            load += edge.length_dbu as f64 / 1000.0 * wire_ff_per_um;
            match child.kind {
                NodeKind::Sink => load += pin_ff,
                NodeKind::Steiner => open.push(child.name.clone()),
                _ => {}
            }
        }
    }
    load
}

#[test]
fn bufx2_breaks_the_typical_register_slew_at_20_ff() {
    let bundle = Case::new("leaf-table").load().unwrap();
    let (_, _, arc) = bundle.typical.library.cell(BUFX2).unwrap().single_arc().unwrap();
    let rise = arc.rise_transition.as_ref().unwrap().lookup(30.0, 20.0);
    assert!(rise > 60.0 && rise < 100.0, "{rise}");
    let slow = &bundle.corners[bundle.corner_index("slow").unwrap()].library;
    let (_, _, arc) = slow.cell(BUFX2).unwrap().single_arc().unwrap();
    let at_slow = arc.rise_transition.as_ref().unwrap().lookup(30.0, 20.0);
    assert!(at_slow > 140.0 && at_slow < 320.0, "inside Liberty's limit at SS: {at_slow}");
}

#[test]
fn heavy_register_leaf_is_not_given_a_bufx2() {
    let case = with_cluster("leaf");
    let bundle = case.load().unwrap();
    let output = build::run(&bundle, &Options::default()).unwrap();
    let check = output.report.checks.iter().find(|c| c.name == "register slew at typical").unwrap();
    assert!(check.pass, "{}", check.detail);

    let tree = &output.tree;
    let (_, _, arc) = bundle.typical.library.cell(BUFX2).unwrap().single_arc().unwrap();
    let table = arc.rise_transition.as_ref().unwrap();
    let mut heavy = 0;
    for leaf in tree.nodes.iter().filter(|n| n.role == "leaf") {
        let load = leaf_load(tree, &leaf.name, 0.4747, 0.176);
        if table.lookup(30.0, load) > 60.0 {
            heavy += 1;
            assert_ne!(leaf.master, BUFX2, "{} drives {load:.1} fF", leaf.name);
        }
    }
    assert!(heavy >= 1, "the cluster must load one leaf past what BUFx2 drives at typical");
}

#[test]
fn heavy_register_leaf_with_only_bufx2_on_offer_is_split_until_each_leaf_meets_the_typical_slew() {
    let case = with_cluster("leaf-bufx2");
    case.replace(
        "manifest.json",
        r#""buffers": ["BUFx2_ASAP7_75t_R", "BUFx4_ASAP7_75t_R", "BUFx8_ASAP7_75t_R"]"#,
        r#""buffers": ["BUFx2_ASAP7_75t_R"]"#,
    );
    let bundle = case.load().unwrap();
    let run = case.run(&["build", "--bundle", "bundle", "--out", "out"]);
    assert!(matches!(run.status.code(), Some(0) | Some(1)), "build exited {:?}: {}", run.status.code(), String::from_utf8_lossy(&run.stderr));
    let report: serde_json::Value = serde_json::from_str(&std::fs::read_to_string(case.path("out/report.json")).unwrap()).unwrap();
    let check = report["checks"].as_array().unwrap().iter().find(|c| c["name"] == "register slew at typical").unwrap();
    assert_eq!(check["pass"], true, "{check}");

    // the twenty flops hang from more than one BUFx2, none loaded past
    // what it drives at typical
    let tree = Tree::read(&case.path("out/tree.json")).unwrap();
    let (_, _, arc) = bundle.typical.library.cell(BUFX2).unwrap().single_arc().unwrap();
    let table = arc.rise_transition.as_ref().unwrap();
    let mut line_leaves = 0;
    for leaf in tree.nodes.iter().filter(|n| n.role == "leaf") {
        assert_eq!(leaf.master, BUFX2);
        let load = leaf_load(&tree, &leaf.name, 0.4747, 0.176);
        assert!(table.lookup(30.0, load) <= 60.0, "{} drives {load:.1} fF", leaf.name);
        let below = tree.nodes.iter().filter(|n| n.name.starts_with("u_line_reg_") && below_leaf(&tree, &n.name) == Some(leaf.name.clone())).count();
        if below > 0 {
            line_leaves += 1;
            assert!(below < 20, "{} still drives the whole cluster", leaf.name);
        }
    }
    assert!(line_leaves >= 2, "the cluster hangs from {line_leaves} leaves");
}

/// The leaf buffer a register hangs from, through Steiner points.
fn below_leaf(tree: &Tree, name: &str) -> Option<String> {
    let mut at = tree.node(name)?.parent.clone();
    while let Some(parent) = at {
        let node = tree.node(&parent)?;
        if node.role == "leaf" {
            return Some(parent);
        }
        if node.kind != NodeKind::Steiner {
            return None;
        }
        at = node.parent.clone();
    }
    None
}
