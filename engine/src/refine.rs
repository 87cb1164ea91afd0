use crate::build::{self, Corrections, Finished, Options, Output};
use crate::bundle::Bundle;
use crate::changes::{Change, ChangeList};
use crate::dme::{self, Builder, Kind, Node, Slot, Trunk};
use crate::json::{SinkKind, View};
use crate::pad::Knob;
use crate::route::GuideRect;
use crate::tree::{Correction, NodeKind, Tree};
use crate::{Error, Result};
use serde::Deserialize;
use std::collections::{BTreeMap, HashMap, HashSet};
use std::path::Path;

pub const MEASURE_FORMAT: &str = "calamansi-measure 1";

#[derive(Clone, Debug, Deserialize)]
pub struct MeasuredPort {
    pub inst: String,
    pub pin: String,
    /// port arrival with the partition's internal latency, ps
    pub arrival_ps: f64,
    #[serde(default)]
    pub slew_ps: Option<f64>,
}

#[derive(Clone, Debug, Deserialize)]
pub struct MeasuredScenario {
    pub mode: String,
    pub corner: String,
    /// late or early; late when absent
    #[serde(default)]
    pub view: Option<String>,
    pub ports: Vec<MeasuredPort>,
}

#[derive(Clone, Debug, Deserialize)]
pub struct Measured {
    pub format: String,
    #[serde(default)]
    pub design: Option<String>,
    pub scenarios: Vec<MeasuredScenario>,
}

pub fn read_measured(path: &Path) -> Result<Measured> {
    let text = std::fs::read_to_string(path).map_err(|e| Error::input(format!("{}: {e}", path.display())))?;
    let measured: Measured =
        serde_json::from_str(&text).map_err(|e| Error::input(format!("{}:{}: {e}", path.display(), e.line())))?;
    if measured.format != MEASURE_FORMAT {
        return Err(Error::input(format!(
            "{}: format is {:?}, expected {MEASURE_FORMAT:?}",
            path.display(),
            measured.format
        )));
    }
    Ok(measured)
}

/// Rebuilds the engine's trunk from a tree file against a bundle. Sinks are
/// matched by instance and pin; a sink missing from the bundle is returned
/// by name and left out.
pub fn from_tree(bundle: &Bundle, tree: &Tree) -> Result<(Trunk, Vec<String>)> {
    if tree.design != bundle.design() {
        return Err(Error::input(format!(
            "tree is of design {}, the bundle of {}",
            tree.design,
            bundle.design()
        )));
    }
    let mut trunk = Trunk {
        source_slew_ps: crate::build::root_slew(bundle),
        ..Trunk::default()
    };
    let mut index: HashMap<&str, usize> = HashMap::new();
    let mut missing = Vec::new();
    for node in &tree.nodes {
        let kind = match node.kind {
            NodeKind::Root => Kind::Root,
            NodeKind::Buffer if node.role == "leaf" => Kind::Leaf,
            NodeKind::Buffer => Kind::Buffer,
            NodeKind::Steiner => Kind::Steiner,
            NodeKind::Logic => {
                let cell = bundle
                    .clock_network
                    .cells
                    .iter()
                    .position(|c| c.inst == node.name)
                    .ok_or_else(|| Error::input(format!("tree: clock-logic cell {} is not in the bundle", node.name)))?;
                Kind::Logic(cell)
            }
            NodeKind::Sink => {
                let pin = node.pin.clone().unwrap_or_default();
                let inst = node.name.strip_suffix(&format!("/{pin}")).unwrap_or(&node.name);
                match bundle.sinks.iter().position(|s| s.inst == inst && s.pin == pin) {
                    Some(s) => Kind::Sink(s),
                    None => {
                        missing.push(node.name.clone());
                        continue;
                    }
                }
            }
        };
        let mut n = Node::new(kind, &node.name, &node.master, node.location);
        n.level = node.level;
        n.reserve = node.role == "reserve";
        n.net = node.net.clone().unwrap_or_default();
        // sinks sit where the bundle places them now
        if let Kind::Sink(s) = n.kind {
            n.location = bundle.sinks[s].location;
        }
        let i = trunk.add(n);
        if node.kind == NodeKind::Root {
            trunk.root = i;
        }
        index.insert(node.name.as_str(), i);
    }
    for node in &tree.nodes {
        let (Some(&child), Some(parent)) = (index.get(node.name.as_str()), node.parent.as_deref()) else {
            continue;
        };
        // a clock-logic cell is reached through its input sinks, not as a child
        if matches!(trunk.nodes[child].kind, Kind::Logic(_)) {
            continue;
        }
        let parent = *index
            .get(parent)
            .ok_or_else(|| Error::input(format!("tree: {} has unknown parent {parent}", node.name)))?;
        trunk.connect(parent, child);
    }
    for edge in &tree.edges {
        let Some(&child) = index.get(edge.to.as_str()) else { continue };
        let node = &mut trunk.nodes[child];
        node.path = edge.path.clone();
        node.wire = edge.wire.clone();
    }
    // connections between clock-logic cells are the design's own nets and
    // have no edge in the tree, so their wire is estimated as the build does
    let layer = crate::build::settings(bundle, &crate::build::Options::default())?.estimate_layer;
    for child in 0..trunk.nodes.len() {
        let kept = matches!(trunk.nodes[child].kind, Kind::Sink(s) if bundle.sinks[s].kind == SinkKind::Logic)
            && trunk_parent_is_logic(&trunk, child);
        if kept {
            let parent = trunk.nodes[child].parent.unwrap();
            let length = trunk.nodes[parent].location.manhattan(&trunk.nodes[child].location) as f64
                / bundle.dbu_per_um() as f64;
            let node = &mut trunk.nodes[child];
            node.kept = true;
            if node.wire.is_empty() {
                node.wire = vec![(layer.clone(), length)];
            }
        }
    }
    Ok((trunk, missing))
}

fn trunk_parent_is_logic(trunk: &Trunk, child: usize) -> bool {
    trunk.nodes[child]
        .parent
        .is_some_and(|p| matches!(trunk.nodes[p].kind, Kind::Logic(_)))
}

/// Targets of a tree by (corner, view).
pub fn targets_of(bundle: &Bundle, tree: &Tree) -> HashMap<(usize, View), f64> {
    let mut out = HashMap::new();
    for (c, corner) in bundle.corners.iter().enumerate() {
        if let Some(&t) = tree.targets.get(&corner.name) {
            out.insert((c, View::Late), t);
        }
        if let Some(&t) = tree.targets.get(&format!("{}/early", corner.name)) {
            out.insert((c, View::Early), t);
        }
    }
    out
}

/// Whether a buffer can take another master on the sites it holds and the
/// free sites beside it.
pub fn fits(bundle: &Bundle, trunk: &Trunk, node: usize, master: &str) -> bool {
    let width = |m: &str| bundle.lef.macro_named(m).map(|m| m.size.0).unwrap_or(0);
    let old = width(&trunk.nodes[node].master);
    let new = width(master);
    if new <= old {
        return true;
    }
    let p = trunk.nodes[node].location;
    let Some(row) = bundle.sites.rows.iter().position(|r| r.origin.y == p.y) else {
        return false;
    };
    let r = &bundle.sites.rows[row];
    if r.step <= 0 {
        return false;
    }
    let first = ((p.x + old - r.origin.x) / r.step) as usize;
    let last = ((p.x + new - r.origin.x + r.step - 1) / r.step) as usize;
    last <= r.count && r.used[first..last].iter().all(|u| !u)
}

/// Change list that turns the trunk of `old` into that of `new`.
pub fn delta(bundle: &Bundle, old: &Tree, new: &Tree) -> ChangeList {
    let mut changes = ChangeList::default();
    changes.push(Change::Design(bundle.design().to_string()));
    let buffers = |t: &Tree| -> BTreeMap<String, (String, crate::geom::Point, String)> {
        t.nodes
            .iter()
            .filter(|n| n.kind == NodeKind::Buffer)
            .map(|n| (n.name.clone(), (n.master.clone(), n.location, n.orient.clone())))
            .collect()
    };
    let (before, after) = (buffers(old), buffers(new));
    let members = |t: &Tree| -> BTreeMap<String, Vec<(String, String)>> {
        let mut map: BTreeMap<String, Vec<(String, String)>> = BTreeMap::new();
        for e in &t.edges {
            let Some(node) = t.node(&e.to) else { continue };
            let pin = match node.kind {
                NodeKind::Buffer => (node.name.clone(), node.input.clone().unwrap_or_default()),
                NodeKind::Sink => {
                    let pin = node.pin.clone().unwrap_or_default();
                    let inst = node.name.strip_suffix(&format!("/{pin}")).unwrap_or(&node.name).to_string();
                    (inst, pin)
                }
                _ => continue,
            };
            map.entry(e.net.clone()).or_default().push(pin);
        }
        for list in map.values_mut() {
            list.sort();
        }
        map
    };
    let guides = |t: &Tree| -> BTreeMap<String, Vec<(String, crate::geom::Rect)>> {
        let mut map: BTreeMap<String, Vec<(String, crate::geom::Rect)>> = BTreeMap::new();
        for e in &t.edges {
            let list = map.entry(e.net.clone()).or_default();
            for g in &e.guides {
                if !list.iter().any(|(l, r)| *l == g.layer && *r == g.rect) {
                    list.push((g.layer.clone(), g.rect));
                }
            }
        }
        for list in map.values_mut() {
            list.sort_by_key(|(l, r)| (l.clone(), r.x1, r.y1, r.x2, r.y2));
        }
        map
    };
    let (members_before, members_after) = (members(old), members(new));
    let (guides_before, guides_after) = (guides(old), guides(new));
    let orient = |o: &str| crate::geom::Orient::parse(o, "tree").unwrap_or(crate::geom::Orient::N);

    // removed cells first, so a moved cell's new site is free when it is created
    for name in before.keys() {
        if !after.contains_key(name) {
            changes.push(Change::Remove(name.clone()));
        }
    }

    // cells
    for (name, (master, at, o)) in &after {
        match before.get(name) {
            None => changes.push(Change::Cell {
                name: name.clone(),
                master: master.clone(),
                x: at.x,
                y: at.y,
                orient: orient(o),
            }),
            Some((m, _, _)) if m != master => changes.push(Change::Resize {
                name: name.clone(),
                master: master.clone(),
            }),
            _ => {}
        }
    }

    // pins leaving or changing nets
    let mut net_of_before: HashMap<(String, String), String> = HashMap::new();
    for (net, list) in &members_before {
        for pin in list {
            net_of_before.insert(pin.clone(), net.clone());
        }
    }
    let mut net_of_after: HashMap<(String, String), String> = HashMap::new();
    for (net, list) in &members_after {
        for pin in list {
            net_of_after.insert(pin.clone(), net.clone());
        }
    }
    for (pin, net) in &net_of_before {
        let removed_cell = before.contains_key(&pin.0) && !after.contains_key(&pin.0);
        if net_of_after.get(pin) != Some(net) && !removed_cell {
            changes.push(Change::Detach {
                inst: pin.0.clone(),
                pin: pin.1.clone(),
            });
        }
    }
    let drivers_after: HashMap<String, (String, String)> = new
        .nodes
        .iter()
        .filter(|n| n.kind == NodeKind::Buffer)
        .filter_map(|n| n.net.clone().map(|net| (net, (n.name.clone(), n.master.clone()))))
        .collect();
    for net in members_before.keys() {
        if !members_after.contains_key(net) && net.starts_with(&bundle.manifest.prefix) {
            changes.push(Change::RemoveNet(net.clone()));
        }
    }
    let drivers_before: HashMap<String, String> = old
        .nodes
        .iter()
        .filter(|n| n.kind == NodeKind::Buffer)
        .filter_map(|n| n.net.clone().map(|net| (net, n.name.clone())))
        .collect();
    for (net, list) in &members_after {
        let fresh = !members_before.contains_key(net) && net.starts_with(&bundle.manifest.prefix);
        if let (false, Some((driver, master))) = (fresh, drivers_after.get(net)) {
            if drivers_before.get(net) != Some(driver) {
                changes.push(Change::Attach {
                    net: net.clone(),
                    inst: driver.clone(),
                    pin: output_pin(bundle, master),
                });
            }
        }
        if fresh {
            changes.push(Change::Net(net.clone()));
            if let Some((driver, master)) = drivers_after.get(net) {
                let output = output_pin(bundle, master);
                changes.push(Change::Attach {
                    net: net.clone(),
                    inst: driver.clone(),
                    pin: output,
                });
            }
        }
        for pin in list {
            if net_of_before.get(pin) != Some(net) {
                changes.push(Change::Attach {
                    net: net.clone(),
                    inst: pin.0.clone(),
                    pin: pin.1.clone(),
                });
            }
        }
        let g_after = guides_after.get(net).cloned().unwrap_or_default();
        let g_before = guides_before.get(net).cloned().unwrap_or_default();
        if g_after != g_before {
            if !fresh {
                changes.push(Change::ClearGuides(net.clone()));
            }
            for (layer, rect) in g_after {
                changes.push(Change::Guide {
                    net: net.clone(),
                    layer,
                    rect,
                });
            }
        }
    }
    changes
}

fn output_pin(bundle: &Bundle, master: &str) -> String {
    bundle.corners[0]
        .library
        .cell(master)
        .ok()
        .and_then(|c| c.single_arc().map(|(_, o, _)| o.name.clone()))
        .unwrap_or_else(|| "Y".to_string())
}

/// Guides of a rebuilt trunk, taken over from the tree for nets whose
/// routes did not move.
pub fn guides_of(bundle: &Bundle, trunk: &Trunk, router: &crate::route::Router) -> (HashMap<String, Vec<GuideRect>>, Vec<String>) {
    build::net_guides(trunk, bundle, router)
}

pub fn run(bundle: &Bundle, tree: &Tree, measured_path: &Path, options: &Options) -> Result<Output> {
    let started = std::time::Instant::now();
    let measured = read_measured(measured_path)?;
    let settings = build::settings(bundle, options)?;
    let router = build::router(bundle)?;
    let (mut trunk, missing) = from_tree(bundle, tree)?;
    if let Some(name) = missing.first() {
        return Err(Error::input(format!("tree sink {name} is not in the bundle; a changed netlist needs eco")));
    }
    let slots = settings.slots.clone();
    let before = build::evaluate_all(&trunk, bundle, &slots)?;

    // measured minus modelled, per port and slot
    let mut corrections = Corrections::new();
    let mut measured_skew: f64 = 0.0;
    for scenario in &measured.scenarios {
        let mode = bundle
            .mode_index(&scenario.mode)
            .ok_or_else(|| Error::input(format!("measurement: mode {} is not in the bundle", scenario.mode)))?;
        let corner = bundle
            .corner_index(&scenario.corner)
            .ok_or_else(|| Error::input(format!("measurement: corner {} is not in the bundle", scenario.corner)))?;
        let views: Vec<View> = match scenario.view.as_deref() {
            None | Some("late") => {
                if measured.scenarios.iter().any(|s| {
                    s.mode == scenario.mode && s.corner == scenario.corner && s.view.as_deref() == Some("early")
                }) {
                    vec![View::Late]
                } else {
                    vec![View::Late, View::Early]
                }
            }
            Some("early") => vec![View::Early],
            Some(other) => return Err(Error::input(format!("measurement: unknown view {other}"))),
        };
        let values: Vec<f64> = scenario.ports.iter().map(|p| p.arrival_ps).collect();
        if let (Some(hi), Some(lo)) = (
            values.iter().cloned().reduce(f64::max),
            values.iter().cloned().reduce(f64::min),
        ) {
            measured_skew = measured_skew.max(hi - lo);
        }
        for port in &scenario.ports {
            let node = trunk
                .nodes
                .iter()
                .position(|n| matches!(n.kind, Kind::Sink(s) if bundle.sinks[s].inst == port.inst && bundle.sinks[s].pin == port.pin))
                .ok_or_else(|| Error::input(format!("measurement: port {}/{} is not in the tree", port.inst, port.pin)))?;
            for view in &views {
                let s = slots
                    .iter()
                    .position(|x| *x == Slot { mode, corner, view: *view })
                    .ok_or_else(|| Error::internal("slot list"))?;
                let Some(model) = before[s].port[node] else {
                    return Err(Error::input(format!(
                        "measurement: port {}/{} is not active in {}",
                        port.inst,
                        port.pin,
                        dme::slot_name(bundle, slots[s])
                    )));
                };
                corrections.insert((node, s), port.arrival_ps - model);
            }
        }
    }
    let mut finished_tree = tree.clone();
    finished_tree.corrections = corrections
        .iter()
        .map(|(&(node, s), &delta)| Correction {
            sink: trunk.nodes[node].name.clone(),
            scenario: dme::slot_name(bundle, slots[s]),
            delta_ps: delta,
        })
        .collect();
    finished_tree.corrections.sort_by(|a, b| (&a.sink, &a.scenario).cmp(&(&b.sink, &b.scenario)));

    let stop = 0.90 * bundle.bound_ps();
    let mut report = crate::report::Report::new("refine", bundle.design(), bundle.bound_ps(), settings.bound_ps);
    report.targets = tree.targets.iter().filter(|(k, _)| !k.contains('/')).map(|(k, v)| (k.clone(), *v)).collect();
    if measured_skew <= stop {
        let mut changes = ChangeList::default();
        changes.push(Change::Design(bundle.design().to_string()));
        report.check(
            "measured skew",
            true,
            format!("{measured_skew:.2} ps is within 0.90 B = {stop:.2} ps, so nothing is changed"),
        );
        report.met = true;
        report.runtime_s = started.elapsed().as_secs_f64();
        let text = build::report_text(&report);
        return Ok(Output {
            changes,
            tree: finished_tree,
            report,
            text,
        });
    }

    // sizes at existing levels and padding wire, around the measured arrivals
    let allowed = |t: &Trunk, k: &Knob| match k {
        Knob::Resize { node, to, .. } => fits(bundle, t, *node, to),
        Knob::Wire { .. } => true,
        Knob::Load { .. } => false,
    };
    let window = 0.5 * settings.bound_ps;
    let mut no_wire = HashSet::new();
    let builder = Builder {
        bundle,
        router: &router,
        settings: &settings,
        trunk: Trunk::default(),
        counter: 0,
    };
    let mut last = build::Balance::default();
    for _ in 0..3 {
        last = build::balance_round(
            &mut trunk,
            bundle,
            &settings,
            0.9 * window,
            None,
            &corrections,
            false,
            &no_wire,
            &allowed,
        )?;
        build::realize_detours(&mut trunk, bundle, &router, &mut no_wire, |c, a, b| builder.path_wire(c, a, b));
    }
    let timings = build::evaluate_all(&trunk, bundle, &slots)?;
    let corrected: Vec<dme::SlotTiming> = timings
        .iter()
        .enumerate()
        .map(|(s, t)| {
            let mut t = t.clone();
            for (n, v) in t.port.iter_mut().enumerate() {
                if let Some(a) = v {
                    *a += corrections.get(&(n, s)).copied().unwrap_or(0.0);
                }
            }
            t
        })
        .collect();
    let (guides, occupancy_errors) = build::net_guides(&trunk, bundle, &router);
    let finished = Finished {
        trunk,
        timings: corrected,
        targets: last.targets,
        misses: last.misses,
        reserves: Vec::new(),
        guides,
        occupancy_errors,
        stages: 0,
        attempts: Vec::new(),
        overloaded: Vec::new(),
    };
    let mut output = build::write_outputs(bundle, options, &finished, "refine", Some(tree))?;
    output.tree.corrections = finished_tree.corrections.clone();
    output.tree.reserves = tree.reserves.clone();
    output.changes = delta(bundle, tree, &output.tree);
    output.report.check(
        "measured skew",
        true,
        format!("{measured_skew:.2} ps measured, over 0.90 B = {stop:.2} ps, so the tree is corrected"),
    );
    output.report.runtime_s = started.elapsed().as_secs_f64();
    output.text = build::report_text(&output.report);
    Ok(output)
}

#[cfg(test)]
mod tests {
    use super::*;
    use crate::bundle::sample;

    fn built(name: &str) -> (Bundle, Output) {
        let dir = sample::folder(name);
        sample::write(&dir);
        let bundle = Bundle::load(&dir).unwrap();
        let output = build::run(&bundle, &Options::default()).unwrap();
        (bundle, output)
    }

    fn measurement(dir: &Path, ports: &[(&str, f64, f64)]) -> std::path::PathBuf {
        let mut scenarios = Vec::new();
        for (corner, index) in [("slow", 1), ("fast", 2)] {
            let list: Vec<String> = ports
                .iter()
                .map(|(inst, slow, fast)| {
                    let v = if index == 1 { slow } else { fast };
                    format!("{{\"inst\": \"{inst}\", \"pin\": \"clk\", \"arrival_ps\": {v}}}")
                })
                .collect();
            scenarios.push(format!(
                "{{\"mode\": \"func\", \"corner\": \"{corner}\", \"ports\": [{}]}}",
                list.join(", ")
            ));
        }
        let path = dir.join("measure.json");
        std::fs::write(
            &path,
            format!("{{\"format\": \"calamansi-measure 1\", \"scenarios\": [{}]}}", scenarios.join(", ")),
        )
        .unwrap();
        path
    }

    fn modelled(output: &Output, inst: &str, corner: &str) -> f64 {
        output
            .report
            .scenarios
            .iter()
            .find(|s| s.corner == corner)
            .unwrap()
            .ports
            .iter()
            .find(|p| p.inst == inst)
            .unwrap()
            .arrival_ps
    }

    #[test]
    fn tree_round_trip_keeps_the_timing() {
        let (bundle, output) = built("algo-refine-trip");
        let text = output.tree.to_json().unwrap();
        let tree = Tree::from_json(&text, "tree.json").unwrap();
        let (trunk, missing) = from_tree(&bundle, &tree).unwrap();
        assert!(missing.is_empty());
        let settings = build::settings(&bundle, &Options::default()).unwrap();
        let t = build::evaluate_all(&trunk, &bundle, &settings.slots).unwrap();
        let s = settings.slots.iter().position(|x| x.view == View::Late && x.corner == 0).unwrap();
        let port = trunk.nodes.iter().position(|n| n.name == "u_tile0/clk").unwrap();
        let a = t[s].port[port].unwrap();
        assert!((a - modelled(&output, "u_tile0", "slow")).abs() < 1e-6, "{a}");
    }

    #[test]
    fn measured_skew_inside_the_stop_changes_nothing() {
        let (bundle, output) = built("algo-refine-stop");
        let dir = sample::folder("algo-refine-stop-m");
        let m = measurement(&dir, &[("u_tile0", 300.0, 200.0), ("u_tile1", 310.0, 205.0)]);
        let result = run(&bundle, &output.tree, &m, &Options::default()).unwrap();
        assert_eq!(result.changes.changes.len(), 1);
        assert!(result.text.contains("nothing is changed"));
        // no view given, so the late figure corrects both views
        assert_eq!(result.tree.corrections.len(), 8);
    }

    #[test]
    fn measured_error_is_padded_out() {
        // u_tile1 measures 21 ps after u_tile0 at SS and 18 ps at FF,
        // outside 0.90 B whatever the built tree's own skew
        let (bundle, output) = built("algo-refine-fix");
        let dir = sample::folder("algo-refine-fix-m");
        let s0 = modelled(&output, "u_tile0", "slow");
        let f0 = modelled(&output, "u_tile0", "fast");
        let m = measurement(&dir, &[("u_tile0", s0, f0), ("u_tile1", s0 + 21.0, f0 + 18.0)]);
        let result = run(&bundle, &output.tree, &m, &Options::default()).unwrap();
        println!("{}", result.text);
        println!("{}", result.changes.to_text());
        for s in &result.report.scenarios {
            assert!(s.skew_ps <= 0.4 * 22.5 + 1e-6, "{} {}", s.corner, s.skew_ps);
        }
        assert!(result.changes.changes.len() > 1);
        assert!(result
            .changes
            .changes
            .iter()
            .all(|c| matches!(c, Change::Design(_) | Change::Resize { .. } | Change::ClearGuides(_) | Change::Guide { .. })));
    }
}
