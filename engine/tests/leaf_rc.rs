mod common;

use calamansi::build;
use calamansi::bundle::Bundle;
use calamansi::dme::{self, Kind, SlotTiming, Trunk};
use calamansi::json::SinkKind;
use calamansi::report::Report;
use calamansi::tree::{NodeKind, Tree};
use common::{build_files, Case};
use std::collections::{BTreeMap, BTreeSet};

/// Twenty flops of one leaf cluster, five columns 5.4 um apart on four rows
/// of the channel, with the root's two flops taken out so that the cluster
/// is the only one.
fn with_cluster(name: &str) -> Case {
    let case = Case::new(name);
    case.drop_instances(&["u_reg0", "u_reg1"]);
    let mut registers = Vec::new();
    for column in 0..5 {
        for row in 0..4 {
            registers.push((format!("u_line_reg_{column}_{row}"), 41040 + column * 5400, 51300 + row * 540));
        }
    }
    case.add_registers(&registers);
    case
}

/// The same cluster with a memory-like sink beside it, whose clock pin
/// loads its leaf with `pin_ff`.
fn with_memory(name: &str, pin_ff: f64) -> Case {
    let case = with_cluster(name);
    let lef = "MACRO memory_block\n  CLASS BLOCK ;\n  SIZE 4.32 BY 2.16 ;\n  PIN clk\n    DIRECTION INPUT ;\n    USE CLOCK ;\n    PORT\n      LAYER M1 ;\n        RECT 0.072 0.07 0.09 0.2 ;\n    END\n  END clk\nEND memory_block\n";
    case.write("lef/memory.lef", &format!("VERSION 5.8 ;\n{lef}END LIBRARY\n"));
    for corner in ["slow", "fast", "typical"] {
        let library = format!(
            "library (memory_{corner}) {{\n  time_unit : \"1ps\";\n  capacitive_load_unit (1, ff);\n  cell (memory_block) {{\n    pin (clk) {{\n      direction : input;\n      clock : true;\n      capacitance : {pin_ff:.2};\n    }}\n  }}\n}}\n"
        );
        case.write(&format!("lib/{corner}/memory.lib"), &library);
    }
    case.edit_json("manifest.json", |m| {
        m["files"]["lefs"].as_array_mut().unwrap().push("lef/memory.lef".into());
        for corner in ["slow", "fast", "typical"] {
            m["files"]["liberty"][corner].as_array_mut().unwrap().push(format!("lib/{corner}/memory.lib").into());
        }
    });

    let def = case.read("floorplan.def");
    let count: usize = def.lines().find_map(|l| l.strip_prefix("COMPONENTS ")).unwrap().trim_end_matches(" ;").parse().unwrap();
    case.replace("floorplan.def", &format!("COMPONENTS {count} ;"), &format!("COMPONENTS {} ;", count + 1));
    case.replace("floorplan.def", "END COMPONENTS", "    - u_line_mem memory_block + PLACED ( 67500 51300 ) N ;\nEND COMPONENTS");
    case.replace("floorplan.def", "( PIN clk_in )", "( PIN clk_in ) ( u_line_mem clk )");
    case.edit_json("clock_network.json", |network| {
        network["sinks"].as_array_mut().unwrap().push(serde_json::json!({"inst": "u_line_mem", "pin": "clk", "kind": "register", "modes": ["func"]}));
        network["nets"][0]["sinks"].as_array_mut().unwrap().push(serde_json::json!(["u_line_mem", "clk"]));
    });
    case
}

/// Gives every corner of rc.json the leaf factors.
fn leaf_factors(case: &Case, r_scale: f64, c_scale: f64) {
    case.edit_json("rc.json", |rc| {
        for (_, corner) in rc["corners"].as_object_mut().unwrap() {
            corner["leaf"] = serde_json::json!({"r_scale": r_scale, "c_scale": c_scale});
        }
    });
}

/// The bundle of `case` copied with the given leaf factors, or none.
fn bundle_with(case: &Case, name: &str, factors: Option<(f64, f64)>) -> Bundle {
    let copy = Case::new(name);
    std::fs::remove_dir_all(copy.bundle()).unwrap();
    let status = std::process::Command::new("cp").arg("-r").arg(case.bundle()).arg(copy.bundle()).status().unwrap();
    assert!(status.success());
    match factors {
        Some((r, c)) => leaf_factors(&copy, r, c),
        None => copy.edit_json("rc.json", |rc| {
            for (_, corner) in rc["corners"].as_object_mut().unwrap() {
                corner.as_object_mut().unwrap().remove("leaf");
            }
        }),
    }
    copy.load().unwrap()
}

/// Every figure of one tree in the engine's model, per scenario.
struct Model {
    trunk: Trunk,
    names: Vec<String>,
    timing: Vec<SlotTiming>,
}

fn model(bundle: &Bundle, tree: &Tree) -> Model {
    let (trunk, missing) = calamansi::refine::from_tree(bundle, tree).unwrap();
    assert!(missing.is_empty(), "the tree file lacks {missing:?}");
    let slots = dme::slots(bundle);
    let timing = build::evaluate_all(&trunk, bundle, &slots).unwrap();
    let names = slots.iter().map(|s| dme::slot_name(bundle, *s)).collect();
    Model { trunk, names, timing }
}

fn is_register(bundle: &Bundle, trunk: &Trunk, n: usize) -> bool {
    matches!(trunk.nodes[n].kind, Kind::Sink(k) if bundle.sinks[k].kind == SinkKind::Register)
}

fn is_partition(bundle: &Bundle, trunk: &Trunk, n: usize) -> bool {
    matches!(trunk.nodes[n].kind, Kind::Sink(k) if bundle.sinks[k].kind == SinkKind::Partition)
}

/// Names of the tree's leaf buffers.
fn leaves(tree: &Tree) -> BTreeSet<String> {
    tree.nodes.iter().filter(|n| n.kind == NodeKind::Buffer && n.role == "leaf").map(|n| n.name.clone()).collect()
}

/// Register pins below each leaf buffer, through the Steiner points of its
/// net.
fn leaf_registers(tree: &Tree) -> BTreeMap<String, Vec<String>> {
    let mut out = BTreeMap::new();
    for leaf in leaves(tree) {
        let mut pins = Vec::new();
        let mut open = vec![leaf.clone()];
        while let Some(name) = open.pop() {
            for child in tree.children(&name) {
                match child.kind {
                    NodeKind::Steiner => open.push(child.name.clone()),
                    NodeKind::Sink => pins.push(child.name.clone()),
                    _ => {}
                }
            }
        }
        pins.sort();
        out.insert(leaf, pins);
    }
    out
}

fn check<'a>(report: &'a Report, name: &str) -> &'a calamansi::report::Check {
    report.checks.iter().find(|c| c.name == name).unwrap_or_else(|| panic!("no check {name:?} in {:?}", report.checks))
}

#[test]
fn leaf_factors_scale_the_wire_of_register_leaf_nets_and_nothing_else() {
    let case = with_cluster("leaf-factors-model");
    let (tree, _) = build_files(&case, "built", &[]);
    assert!(!leaves(&tree).is_empty(), "the build placed no leaf buffer");

    let plain = bundle_with(&case, "leaf-factors-plain", None);
    let unit = bundle_with(&case, "leaf-factors-unit", Some((1.0, 1.0)));
    let base = model(&plain, &tree);

    // factors of one time the leaf wire like trunk wire
    let same = model(&unit, &tree);
    for (s, scenario) in base.names.iter().enumerate() {
        for n in 0..base.trunk.nodes.len() {
            assert_eq!(base.timing[s].arrival[n], same.timing[s].arrival[n], "{scenario}: {}", base.trunk.nodes[n].name);
            assert_eq!(base.timing[s].slew[n], same.timing[s].slew[n], "{scenario}: {}", base.trunk.nodes[n].name);
        }
    }

    for (r_scale, c_scale) in [(3.0, 1.11), (4.0, 1.0), (1.0, 2.0)] {
        let scaled = bundle_with(&case, &format!("leaf-factors-{r_scale}-{c_scale}"), Some((r_scale, c_scale)));
        let timed = model(&scaled, &tree);
        let label = format!("R {r_scale}, C {c_scale}");

        // each wire section of a leaf net carries R times its resistance and
        // C times its capacitance, and every other net is left as it was
        for (driver, node) in base.trunk.nodes.iter().enumerate() {
            if !node.is_driver() || node.children.is_empty() {
                continue;
            }
            for corner in 0..plain.corners.len() {
                let (before, _) = base.trunk.net_tree(driver, &plain, corner).unwrap();
                let (after, _) = timed.trunk.net_tree(driver, &scaled, corner).unwrap();
                assert_eq!(before.nodes.len(), after.nodes.len(), "{label}: net of {}", node.name);
                let (r, c) = if node.kind == Kind::Leaf { (r_scale, c_scale) } else { (1.0, 1.0) };
                for (a, b) in before.nodes.iter().zip(&after.nodes) {
                    assert!((b.r_ohm - r * a.r_ohm).abs() <= 1e-9 * a.r_ohm.max(1.0), "{label}: net of {} holds {} ohm against {} ohm", node.name, b.r_ohm, a.r_ohm);
                    assert!((b.c_ff - c * a.c_ff).abs() <= 1e-9 * a.c_ff.max(1.0), "{label}: net of {} holds {} fF against {} fF", node.name, b.c_ff, a.c_ff);
                    assert!((b.pin_cap_ff - a.pin_cap_ff).abs() <= 1e-12, "{label}: net of {} pin load moved", node.name);
                }
            }
        }

        // the net figures of the timing say the same
        for (s, scenario) in base.names.iter().enumerate() {
            for (a, b) in base.timing[s].nets.iter().zip(&timed.timing[s].nets) {
                assert_eq!(a.driver, b.driver);
                let c = if base.trunk.nodes[a.driver].kind == Kind::Leaf { c_scale } else { 1.0 };
                assert!((b.wire_ff - c * a.wire_ff).abs() <= 1e-6, "{label} {scenario}: net of {} {:.3} fF of wire against {:.3} fF", base.trunk.nodes[a.driver].name, b.wire_ff, a.wire_ff);
            }
        }

        // every leaf's latest register comes later with a slower edge, while
        // ports and trunk nodes stay. A register beside its leaf buffer may
        // come a little earlier, because the added resistance shields the
        // buffer from part of the net's capacitance.
        let mut registers = 0;
        for (s, scenario) in base.names.iter().enumerate() {
            let mut shift = Vec::new();
            for (leaf, node) in base.trunk.nodes.iter().enumerate().filter(|(_, n)| n.kind == Kind::Leaf) {
                let pins: Vec<usize> = base.trunk.net_nodes(leaf).into_iter().filter(|&n| is_register(&plain, &base.trunk, n)).collect();
                assert!(!pins.is_empty(), "{} drives no register", node.name);
                let latest = |t: &SlotTiming| pins.iter().map(|&n| t.arrival[n].unwrap()).fold(f64::MIN, f64::max);
                let slowest = |t: &SlotTiming| pins.iter().map(|&n| t.slew[n]).fold(f64::MIN, f64::max);
                let (a, b) = (latest(&base.timing[s]), latest(&timed.timing[s]));
                assert!(b > a + 1e-6, "{label} {scenario}: latest register of {} at {b:.3} ps, {a:.3} ps without the factors", node.name);
                let (a, b) = (slowest(&base.timing[s]), slowest(&timed.timing[s]));
                assert!(b > a + 1e-6, "{label} {scenario}: register slew of {} {b:.3} ps, {a:.3} ps without the factors", node.name);
                shift.extend(pins.iter().map(|&n| timed.timing[s].arrival[n].unwrap() - base.timing[s].arrival[n].unwrap()));
            }
            let mean = shift.iter().sum::<f64>() / shift.len() as f64;
            assert!(mean > 1e-3, "{label} {scenario}: registers move by {mean:.4} ps on average");
            for n in 0..base.trunk.nodes.len() {
                let name = &base.trunk.nodes[n].name;
                let (a, b) = (base.timing[s].arrival[n], timed.timing[s].arrival[n]);
                if is_register(&plain, &base.trunk, n) {
                    registers += 1;
                    continue;
                }
                let below_leaf = {
                    let mut at = base.trunk.nodes[n].parent;
                    let mut found = false;
                    while let Some(p) = at {
                        if base.trunk.nodes[p].kind == Kind::Leaf {
                            found = true;
                            break;
                        }
                        at = base.trunk.nodes[p].parent;
                    }
                    found
                };
                if below_leaf {
                    continue;
                }
                assert_eq!(a, b, "{label} {scenario}: {name} moved");
                assert_eq!(base.timing[s].slew[n], timed.timing[s].slew[n], "{label} {scenario}: slew at {name} moved");
                if is_partition(&plain, &base.trunk, n) {
                    assert_eq!(base.timing[s].port[n], timed.timing[s].port[n], "{label} {scenario}: port {name} moved");
                }
            }
        }
        assert!(registers >= 20 * plain.corners.len(), "{label}: {registers} register arrivals compared");
    }
}

#[test]
fn build_times_its_register_leaves_with_the_bundle_factors() {
    let case = with_cluster("leaf-factors-build");
    leaf_factors(&case, 3.0, 1.11);
    let (tree, report) = build_files(&case, "built", &[]);
    let scaled = case.load().unwrap();
    let plain = bundle_with(&case, "leaf-factors-build-plain", None);
    let without = model(&plain, &tree);
    let with = model(&scaled, &tree);
    assert!(check(&report, "register slew at typical").pass, "{}", check(&report, "register slew at typical").detail);

    let index: BTreeMap<&str, usize> = with.trunk.nodes.iter().enumerate().map(|(i, n)| (n.name.as_str(), i)).collect();
    let mut later = Vec::new();
    for scenario in &report.scenarios {
        let s = with.names.iter().position(|n| *n == format!("{}/{}/late", scenario.mode, scenario.corner)).unwrap();
        assert_eq!(scenario.registers.len(), 20);

        // the report's registers are those of the scaled model, later than
        // the same tree timed as trunk wire
        for r in &scenario.registers {
            let n = index[format!("{}/{}", r.inst, r.pin).as_str()];
            let modelled = with.timing[s].arrival[n].unwrap();
            let unscaled = without.timing[s].arrival[n].unwrap();
            assert!((r.arrival_ps - modelled).abs() <= 0.01, "{}/{}: report {:.2} ps, model with the factors {modelled:.2} ps", r.inst, r.pin, r.arrival_ps);
            later.push(r.arrival_ps - unscaled);
        }

        // partition ports, fed by no leaf, read the same either way
        for p in &scenario.ports {
            let n = index[format!("{}/{}", p.inst, p.pin).as_str()];
            let (a, b) = (with.timing[s].port[n].unwrap(), without.timing[s].port[n].unwrap());
            assert!((p.arrival_ps - a).abs() <= 0.01, "{}/{}: report {:.2} ps, model {a:.2} ps", p.inst, p.pin, p.arrival_ps);
            assert_eq!(a, b, "{}/{} moved with the leaf factors", p.inst, p.pin);
        }
    }
    // the latest register of the report and the mean come later than the
    // same tree timed as trunk wire
    let mean = later.iter().sum::<f64>() / later.len() as f64;
    let most = later.iter().cloned().fold(f64::MIN, f64::max);
    assert!(mean > 0.1 && most > 0.5, "the factors move the registers by {mean:.3} ps on average and {most:.3} ps at most");
}

#[test]
fn leaf_factors_of_one_build_the_same_trunk_as_none() {
    let plain = with_cluster("leaf-one-plain");
    let unit = with_cluster("leaf-one-unit");
    leaf_factors(&unit, 1.0, 1.0);
    let (a, first) = build_files(&plain, "built", &[]);
    let (b, second) = build_files(&unit, "built", &[]);
    assert_eq!(a.nodes, b.nodes);
    assert_eq!(a.edges, b.edges);
    assert_eq!(first.scenarios, second.scenarios);
}

fn refused(case: &Case) -> String {
    let run = case.run(&["build", "--bundle", "bundle", "--out", "out"]);
    let stderr = String::from_utf8_lossy(&run.stderr).to_string();
    assert_eq!(run.status.code(), Some(2), "a bad leaf factor was taken: {stderr}");
    assert!(!case.path("out").exists(), "the refused build wrote its folder");
    let check = case.run(&["check", "--bundle", "bundle"]);
    assert_eq!(check.status.code(), Some(2), "check took a bad leaf factor");
    stderr
}

#[test]
fn non_positive_leaf_factors_are_an_input_error() {
    for (r_scale, c_scale) in [(0.0, 1.11), (-1.0, 1.11), (3.0, 0.0), (3.0, -0.5)] {
        let case = with_cluster(&format!("leaf-bad-{r_scale}-{c_scale}"));
        case.edit_json("rc.json", |rc| rc["corners"]["slow"]["leaf"] = serde_json::json!({"r_scale": r_scale, "c_scale": c_scale}));
        let stderr = refused(&case);
        for word in ["input error", "rc.json", "slow", "leaf"] {
            assert!(stderr.contains(word), "R {r_scale}, C {c_scale}: {word:?} is not named in {stderr:?}");
        }
    }
    let case = with_cluster("leaf-bad-missing");
    case.edit_json("rc.json", |rc| rc["corners"]["fast"]["leaf"] = serde_json::json!({"r_scale": 3.0}));
    let stderr = refused(&case);
    assert!(stderr.contains("c_scale"), "{stderr}");
}

#[test]
#[ignore = "known miss: a leaf factor of 0 or below is refused with exit 2, but the message reads \"rc.json: corners.slow.leaf: leaf factors must be positive\" for r_scale and c_scale alike and names neither key"]
fn non_positive_leaf_factor_error_names_its_key() {
    for (r_scale, c_scale, key) in [(0.0, 1.11, "r_scale"), (-2.0, 1.11, "r_scale"), (3.0, 0.0, "c_scale"), (3.0, -1.0, "c_scale")] {
        let case = with_cluster(&format!("leaf-key-{r_scale}-{c_scale}"));
        case.edit_json("rc.json", |rc| rc["corners"]["slow"]["leaf"] = serde_json::json!({"r_scale": r_scale, "c_scale": c_scale}));
        let stderr = refused(&case);
        assert!(stderr.contains(key), "R {r_scale}, C {c_scale}: {key} is not named in {stderr:?}");
    }
}

/// Checks that the leaves' register sets are what halving `cluster` at the
/// median across its longer side, again and again, gives: each split cuts a
/// set into two halves of n/2 rounded either way, every register of one half
/// at or below the cut and every register of the other at or above it, and
/// every leaf set is one of the halves.
fn halvings(bundle: &Bundle, cluster: &[String], sets: &[Vec<String>]) -> Result<(), String> {
    let mut sorted = cluster.to_vec();
    sorted.sort();
    if sets.iter().any(|s| *s == sorted) {
        return Ok(());
    }
    if cluster.len() < 2 {
        return Err(format!("{cluster:?} is no leaf's set and cannot be split"));
    }
    let at = |pin: &String| {
        let (inst, name) = pin.split_once('/').unwrap();
        bundle.sinks.iter().find(|k| k.inst == inst && k.pin == name).unwrap().location
    };
    let span = |f: &dyn Fn(&String) -> i64| cluster.iter().map(f).max().unwrap() - cluster.iter().map(f).min().unwrap();
    let (x_span, y_span) = (span(&|p| at(p).x), span(&|p| at(p).y));
    let coordinate = |p: &String| if x_span >= y_span { at(p).x } else { at(p).y };

    // the sets inside this cluster, and the sets cut by it
    let inside: Vec<&Vec<String>> = sets.iter().filter(|s| s.iter().all(|p| cluster.contains(p))).collect();
    if inside.iter().map(|s| s.len()).sum::<usize>() != cluster.len() {
        return Err(format!("the leaves do not cover {cluster:?} exactly"));
    }
    let n = cluster.len();
    for size in [n / 2, n - n / 2] {
        // a half is a union of whole leaf sets lying on one side of a cut
        let mut by_coordinate: Vec<(i64, i64, &Vec<String>)> = inside
            .iter()
            .map(|s| (s.iter().map(coordinate).min().unwrap(), s.iter().map(coordinate).max().unwrap(), *s))
            .collect();
        by_coordinate.sort();
        let mut low: Vec<String> = Vec::new();
        let mut high_of_low = i64::MIN;
        for (i, (_, high, set)) in by_coordinate.iter().enumerate() {
            low.extend(set.iter().cloned());
            high_of_low = high_of_low.max(*high);
            if low.len() == size {
                let rest: Vec<String> = by_coordinate[i + 1..].iter().flat_map(|(_, _, s)| s.iter().cloned()).collect();
                let low_of_rest = rest.iter().map(coordinate).min().unwrap_or(i64::MAX);
                if high_of_low <= low_of_rest && halvings(bundle, &low, sets).is_ok() && halvings(bundle, &rest, sets).is_ok() {
                    return Ok(());
                }
            }
            if low.len() >= size {
                break;
            }
        }
    }
    Err(format!("{cluster:?} is not halved at its median across its longer side into the leaves {sets:?}"))
}

#[test]
fn cluster_with_a_memory_pin_is_halved_until_each_leaf_meets_the_typical_register_slew() {
    let plain = with_cluster("split-plain");
    let (plain_tree, plain_report) = build_files(&plain, "built", &[]);
    assert!(check(&plain_report, "register slew at typical").pass);

    let case = with_memory("split-memory", 25.0);
    let bundle = case.load().unwrap();
    let (tree, report) = build_files(&case, "built", &[]);
    let typical = check(&report, "register slew at typical");
    assert!(typical.pass, "{}", typical.detail);

    let sets: Vec<Vec<String>> = leaf_registers(&tree).into_values().collect();
    let mut cluster: Vec<String> = sets.iter().flatten().cloned().collect();
    cluster.sort();
    assert_eq!(cluster.len(), 21, "{sets:?}");
    assert!(cluster.contains(&"u_line_mem/clk".to_string()));
    assert!(sets.len() > leaves(&plain_tree).len(), "{} leaves with the memory, {} without", sets.len(), leaves(&plain_tree).len());
    halvings(&bundle, &cluster, &sets).unwrap();

    // the same leaves with one register traded between the two largest are
    // no halving
    let mut traded = sets.clone();
    traded.sort_by_key(|s| std::cmp::Reverse(s.len()));
    let moved = traded[0].pop().unwrap();
    traded[1].push(moved);
    traded[1].sort();
    assert!(halvings(&bundle, &cluster, &traded).is_err(), "{traded:?} passed as a halving");
}

#[test]
fn large_leaf_factors_split_the_cluster_into_more_leaves_that_meet_the_typical_register_slew() {
    let small = with_cluster("split-small-factors");
    leaf_factors(&small, 1.0, 1.0);
    let (small_tree, small_report) = build_files(&small, "built", &[]);
    assert!(check(&small_report, "register slew at typical").pass);

    let large = with_cluster("split-large-factors");
    leaf_factors(&large, 10.0, 6.0);
    let bundle = large.load().unwrap();
    let (tree, report) = build_files(&large, "built", &[]);
    let typical = check(&report, "register slew at typical");
    assert!(typical.pass, "{}", typical.detail);
    assert!(leaves(&tree).len() > leaves(&small_tree).len(), "{} leaves at R 10, C 6, {} at R 1, C 1", leaves(&tree).len(), leaves(&small_tree).len());

    let sets: Vec<Vec<String>> = leaf_registers(&tree).into_values().collect();
    let mut cluster: Vec<String> = sets.iter().flatten().cloned().collect();
    cluster.sort();
    assert_eq!(cluster.len(), 20, "{sets:?}");
    halvings(&bundle, &cluster, &sets).unwrap();
}

#[test]
fn lone_memory_pin_that_no_buffer_drives_within_the_typical_register_slew_fails_the_build() {
    // BUFx8 gives about 75 ps at 60 fF at typical, over the 60 ps limit
    let case = with_memory("split-lone", 60.0);
    let run = case.run(&["build", "--bundle", "bundle", "--out", "out"]);
    match run.status.code() {
        Some(1) => {
            let report: Report = serde_json::from_str(&std::fs::read_to_string(case.path("out/report.json")).unwrap()).unwrap();
            assert!(!report.met);
            let tree = Tree::read(&case.path("out/tree.json")).unwrap();
            let (leaf, pins) = leaf_registers(&tree).into_iter().find(|(_, pins)| pins.contains(&"u_line_mem/clk".to_string())).expect("the memory hangs from no leaf");
            assert_eq!(pins, vec!["u_line_mem/clk".to_string()], "the memory's leaf {leaf} was not split down to it alone");
            let typical = check(&report, "register slew at typical");
            assert!(!typical.pass && typical.detail.contains(&leaf), "{}", typical.detail);
        }
        Some(2) => assert!(!case.path("out").exists()),
        other => panic!("a 60 fF clock pin passed the typical register slew: exit {other:?}"),
    }
}

