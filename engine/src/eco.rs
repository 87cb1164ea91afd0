use crate::build::{self, Corrections, Finished, Options, Output};
use crate::bundle::Bundle;
use crate::dme::{Builder, Kind, Node, Trunk};
use crate::json::{SinkKind, View};
use crate::pad::Knob;
use crate::refine::{self, delta, fits, from_tree, targets_of};
use crate::tree::Tree;
use crate::{Error, Result};
use std::collections::{HashMap, HashSet};

/// Nodes whose elements move only the given port: the port's own chain up
/// to the first node that also leads to another port.
fn own_branch(trunk: &Trunk, bundle: &Bundle, port: usize) -> HashSet<usize> {
    let mut out = HashSet::new();
    let mut n = port;
    loop {
        out.insert(n);
        let Some(p) = trunk.nodes[n].parent else { break };
        let ports = trunk
            .sinks_below(p, bundle)
            .into_iter()
            .filter(|&s| matches!(trunk.nodes[s].kind, Kind::Sink(k) if bundle.sinks[k].kind == SinkKind::Partition))
            .count();
        if ports > 1 || trunk.nodes[p].kind == Kind::Root {
            break;
        }
        n = p;
    }
    out
}

fn knob_node(knob: &Knob) -> usize {
    match knob {
        Knob::Wire { node, .. } | Knob::Resize { node, .. } | Knob::Load { node } => *node,
    }
}

/// Frees the sites a placed trunk buffer holds in the new bundle.
fn release(sites: &mut crate::grid::Sites, bundle: &Bundle, node: &Node) {
    let width = bundle.lef.macro_named(&node.master).map(|m| m.size.0).unwrap_or(0);
    for row in &mut sites.rows {
        if row.origin.y != node.location.y || row.step <= 0 {
            continue;
        }
        let first = ((node.location.x - row.origin.x) / row.step).max(0) as usize;
        let last = (((node.location.x + width - row.origin.x) + row.step - 1) / row.step).max(0) as usize;
        for u in row.used.iter_mut().take(last.min(row.count)).skip(first) {
            *u = false;
        }
    }
}

/// Joins a register that is new in the bundle to the leaf net, of the eight
/// nearest, that brings it closest to the held register reference within
/// the slew and capacitance limits, and returns that leaf's node.
fn add_register(builder: &mut Builder, settings: &crate::dme::Settings, sink: usize, reference: &HashMap<usize, f64>) -> Result<usize> {
    let bundle = builder.bundle;
    let location = bundle.sinks[sink].location;
    let reach = build::reachable(&builder.trunk, bundle);
    let mut leaves: Vec<usize> = (0..builder.trunk.nodes.len())
        .filter(|&n| reach[n] && builder.trunk.nodes[n].kind == Kind::Leaf)
        .collect();
    leaves.sort_by_key(|&n| (builder.trunk.nodes[n].location.manhattan(&location), n));
    let start = builder.trunk.clone();
    let mut best: Option<(f64, usize, Trunk)> = None;
    for &leaf in leaves.iter().take(8) {
        builder.trunk = start.clone();
        let mut node = Node::new(Kind::Sink(sink), &bundle.sinks[sink].inst, &bundle.sinks[sink].master, location);
        node.name = bundle.sinks[sink].name();
        let n = builder.trunk.add(node);
        builder.trunk.connect(leaf, n);
        if builder.route_edge(leaf, n).is_err() {
            continue;
        }
        let timings = build::evaluate_all(&builder.trunk, bundle, &settings.slots)?;
        let legal = timings.iter().enumerate().all(|(s, t)| {
            let corner = settings.slots[s].corner;
            t.nets.iter().filter(|net| net.driver == leaf).all(|net| {
                net.max_slew_ps <= settings.max_slew_ps[corner] && net.wire_ff + net.pin_ff <= settings.max_cap_ff[corner]
            })
        });
        if !legal {
            continue;
        }
        let off = timings
            .iter()
            .enumerate()
            .filter_map(|(s, t)| Some((t.arrival[n]? - reference.get(&s)?).abs()))
            .fold(0.0, f64::max);
        if best.as_ref().is_none_or(|b| off < b.0) {
            best = Some((off, leaf, builder.trunk.clone()));
        }
    }
    builder.trunk = start;
    let (_, leaf, trunk) = best.ok_or_else(|| {
        Error::input(format!("new register {}: no leaf net of the eight nearest takes it within the limits", bundle.sinks[sink].name()))
    })?;
    builder.trunk = trunk;
    Ok(leaf)
}

pub fn run(bundle: &Bundle, tree: &Tree, options: &Options) -> Result<Output> {
    let started = std::time::Instant::now();
    let settings = build::settings(bundle, options)?;
    let router = build::router(bundle)?;
    let (mut trunk, removed) = from_tree(bundle, tree)?;
    let start = trunk.clone();
    let held = targets_of(bundle, tree);
    if held.is_empty() {
        return Err(Error::input("tree: no common targets to hold"));
    }
    let mut sites = bundle.sites.clone();
    let mut builder = Builder {
        bundle,
        router: &router,
        settings: &settings,
        trunk: Trunk::default(),
        counter: 0,
    };
    // new names continue after the highest number in the tree
    builder.counter = tree
        .nodes
        .iter()
        .filter_map(|n| n.name.rsplit('_').next().and_then(|t| t.parse::<usize>().ok()))
        .max()
        .unwrap_or(0)
        + 1;

    // buffers left with nothing below them go
    loop {
        let empty: Vec<usize> = (0..trunk.nodes.len())
            .filter(|&n| {
                matches!(trunk.nodes[n].kind, Kind::Buffer | Kind::Leaf | Kind::Steiner)
                    && trunk.nodes[n].parent.is_some()
                    && trunk.nodes[n].children.is_empty()
            })
            .collect();
        if empty.is_empty() {
            break;
        }
        for n in empty {
            if let Some(p) = trunk.nodes[n].parent {
                trunk.nodes[p].children.retain(|&c| c != n);
            }
            trunk.nodes[n].parent = None;
        }
    }

    // moved ports are rerouted from their private stage, which moves with them
    let mut changed: HashSet<usize> = HashSet::new();
    let mut notes = Vec::new();
    for (n, node) in tree.nodes.iter().enumerate() {
        let _ = n;
        let Some(i) = trunk.nodes.iter().position(|t| t.name == node.name) else { continue };
        let Kind::Sink(s) = trunk.nodes[i].kind else { continue };
        if bundle.sinks[s].kind != SinkKind::Partition || trunk.nodes[i].location == node.location {
            continue;
        }
        changed.insert(i);
        let Some(stage) = trunk.nodes[i].parent else { continue };
        if trunk.nodes[stage].kind == Kind::Buffer && trunk.nodes[stage].children.len() == 1 {
            let old = trunk.nodes[stage].clone();
            release(&mut sites, bundle, &old);
            let width = bundle.lef.macro_named(&old.master).map(|m| m.size.0).unwrap_or(0);
            let count = if sites.site_width > 0 { ((width + sites.site_width - 1) / sites.site_width).max(1) as usize } else { 1 };
            let place = sites
                .nearest_free(trunk.nodes[i].location, count)
                .ok_or_else(|| Error::input(format!("no free site near moved port {}", trunk.nodes[i].name)))?;
            sites.occupy(&place);
            // a moved cell takes a new name, so the old one can be removed first
            let name = builder.name("buf");
            notes.push(format!("{} moved, its stage {} is now {name}", trunk.nodes[i].name, old.name));
            trunk.nodes[stage].name = name;
            trunk.nodes[stage].location = place.location;
            builder.trunk = trunk;
            let parent = builder.trunk.nodes[stage].parent.unwrap();
            builder.route_edge(parent, stage)?;
            builder.route_edge(stage, i)?;
            trunk = std::mem::take(&mut builder.trunk);
        } else {
            builder.trunk = trunk;
            builder.route_edge(stage, i)?;
            trunk = std::mem::take(&mut builder.trunk);
        }
    }
    let reference: HashMap<usize, f64> = settings
        .slots
        .iter()
        .enumerate()
        .filter_map(|(s, slot)| {
            let name = (&bundle.modes[slot.mode].name, &bundle.corners[slot.corner].name, slot.view.name());
            tree.register_reference
                .iter()
                .find(|r| (&r.mode, &r.corner, r.view.as_str()) == name)
                .map(|r| (s, r.mean_ps))
        })
        .collect();
    let mut new_registers = Vec::new();
    for s in 0..bundle.sinks.len() {
        if trunk.nodes.iter().any(|n| n.kind == Kind::Sink(s) && n.parent.is_some()) {
            continue;
        }
        if bundle.sinks[s].kind != SinkKind::Register {
            return Err(Error::input(format!(
                "sink {} is new; eco absorbs changed and moved sinks and new registers, and a new port or clock-logic input needs a build",
                bundle.sinks[s].name()
            )));
        }
        if reference.is_empty() {
            return Err(Error::input(format!(
                "register {} is new and the tree file holds no register reference to balance it to",
                bundle.sinks[s].name()
            )));
        }
        builder.trunk = trunk;
        let leaf = add_register(&mut builder, &settings, s, &reference);
        trunk = std::mem::take(&mut builder.trunk);
        let leaf = leaf?;
        new_registers.push(format!("{} (new register {})", trunk.nodes[leaf].name, bundle.sinks[s].name()));
    }

    // ports out of their window at the held targets are the changed ones
    let window = 0.5 * settings.bound_ps;
    let timings = build::evaluate_all(&trunk, bundle, &settings.slots)?;
    for (s, slot) in settings.slots.iter().enumerate() {
        let Some(&target) = held.get(&(slot.corner, slot.view)) else { continue };
        for (n, a) in timings[s].port.iter().enumerate() {
            if let Some(a) = a {
                if (a - target).abs() > window {
                    changed.insert(n);
                }
            }
        }
    }
    let mut own: HashSet<usize> = HashSet::new();
    for &p in &changed {
        own.extend(own_branch(&trunk, bundle, p));
    }

    // A changed branch may take its reserve stage back up to its release
    // master. No element on a register branch is used, apart from the top
    // stage of a register tree, which moves every register of it alike.
    let reserves = refine::reserves_of(&trunk, tree);
    let mut release: HashMap<usize, usize> = HashMap::new();
    let rank = |m: &str| settings.buffers.iter().position(|b| b == m);
    for entry in &reserves {
        let Some(stage) = entry.node else { continue };
        if own.contains(&stage) {
            if let Some(r) = rank(&entry.release) {
                release.insert(stage, r);
                trunk.nodes[stage].reserve = false;
            }
        }
    }
    let registers = build::feeding(&trunk, bundle, &[SinkKind::Register]);
    let ported = build::feeding(&trunk, bundle, &[SinkKind::Partition, SinkKind::Logic]);
    let open: Vec<bool> = (0..trunk.nodes.len())
        .map(|n| !registers[n] || (!ported[n] && trunk.nodes[n].parent.is_some_and(|p| ported[p])))
        .collect();
    // an element also changes the net that drives its node, so that net may
    // time no register other than through the node itself
    let free: Vec<bool> = (0..trunk.nodes.len())
        .map(|n| open[n] && trunk.driver_of(n).is_none_or(|d| trunk.net_nodes(d).into_iter().all(|m| m == n || !registers[m])))
        .collect();
    let free_of_registers = |n: usize| n >= free.len() || free[n];
    let within_release = |t: &Trunk, k: &Knob| match k {
        Knob::Resize { node, from, to } => match (release.get(node), t.nodes[*node].reserve) {
            (_, true) => false,
            (Some(&r), _) => rank(from) < rank(to) && rank(to).is_some_and(|k| k <= r),
            (None, _) => true,
        },
        _ => true,
    };

    // absorb inside the changed branches with the targets held
    let before = trunk.clone();
    let mut no_wire = HashSet::new();
    let allowed_own = |t: &Trunk, k: &Knob| {
        own.contains(&knob_node(k))
            && free_of_registers(knob_node(k))
            && within_release(t, k)
            && !matches!(k, Knob::Resize { node, to, .. } if !fits(bundle, t, *node, to))
    };
    let mut result = build::Balance::default();
    let mut retargeted = false;
    if !changed.is_empty() {
        for _ in 0..3 {
            result = build::balance_round(
                &mut trunk,
                bundle,
                &settings,
                0.9 * window,
                Some(&held),
                &Corrections::new(),
                false,
                &no_wire,
                &allowed_own,
            )?;
            build::realize_detours(&mut trunk, bundle, &router, &mut no_wire, |c, a, b| builder.path_wire(c, a, b));
        }
        // the program aims inside 0.9 of the window, and the held targets
        // stand when every port is inside the window itself
        let after = build::evaluate_all(&trunk, bundle, &settings.slots)?;
        let outside = settings.slots.iter().enumerate().any(|(s, slot)| {
            let Some(&target) = held.get(&(slot.corner, slot.view)) else { return false };
            after[s].port.iter().flatten().any(|a| (a - target).abs() > window + 1e-6)
        });
        if outside {
            // the change exceeds what the branches hold, so the targets move
            retargeted = true;
            trunk = before.clone();
            no_wire.clear();
            let allowed_all = |t: &Trunk, k: &Knob| {
                free_of_registers(knob_node(k))
                    && within_release(t, k)
                    && !matches!(k, Knob::Resize { node, to, .. } if !fits(bundle, t, *node, to))
            };
            for _ in 0..3 {
                result = build::balance_round(
                    &mut trunk,
                    bundle,
                    &settings,
                    0.9 * window,
                    None,
                    &Corrections::new(),
                    false,
                    &no_wire,
                    &allowed_all,
                )?;
                build::realize_detours(&mut trunk, bundle, &router, &mut no_wire, |c, a, b| builder.path_wire(c, a, b));
            }
        }
    }
    let targets = if result.targets.is_empty() { held.clone() } else { result.targets.clone() };

    // unchanged branches that moved
    let mut touched = Vec::new();
    for (n, node) in trunk.nodes.iter().enumerate() {
        if own.contains(&n) || n >= before.nodes.len() {
            continue;
        }
        let old = &before.nodes[n];
        if node.master != old.master || node.wire != old.wire || node.path != old.path {
            touched.push(format!("{} ({})", node.name, if node.master != old.master { "resized" } else { "rerouted" }));
        }
    }

    // register branches that eco changed
    let mut register_touched = new_registers;
    let registers_now = build::feeding(&trunk, bundle, &[SinkKind::Register]);
    for (n, node) in trunk.nodes.iter().enumerate() {
        if n >= start.nodes.len() || !registers_now[n] || !matches!(node.kind, Kind::Buffer | Kind::Leaf | Kind::Sink(_) | Kind::Steiner) {
            continue;
        }
        let old = &start.nodes[n];
        let why = if node.master != old.master {
            "resized"
        } else if node.detour_um != old.detour_um || node.wire != old.wire && node.path == old.path {
            "padded"
        } else if node.path != old.path || node.location != old.location {
            "rerouted"
        } else {
            continue;
        };
        register_touched.push(format!("{} ({why})", node.name));
    }

    // a reserve stage that eco left at its size keeps its reserve
    let mut released = Vec::new();
    for entry in &reserves {
        let Some(stage) = entry.node else { continue };
        if trunk.nodes[stage].master == entry.master {
            trunk.nodes[stage].reserve = true;
        } else {
            released.push(format!("{} at {} taken up to {}", trunk.nodes[entry.port].name, trunk.nodes[stage].name, trunk.nodes[stage].master));
        }
    }
    let reserves = refine::reserves_of(&trunk, tree);

    let timings = build::evaluate_all(&trunk, bundle, &settings.slots)?;
    let (guides, occupancy_errors) = build::net_guides(&trunk, bundle, &router);
    let finished = Finished {
        trunk,
        timings,
        targets,
        offsets: HashMap::new(),
        misses: if retargeted { result.misses.clone() } else { Vec::new() },
        reserves,
        guides,
        occupancy_errors,
        stages: 0,
        attempts: Vec::new(),
        overloaded: Vec::new(),
    };
    let mut output = build::write_outputs(bundle, options, &finished, "eco", Some(tree))?;
    output.tree.register_reference = tree.register_reference.clone();
    output.changes = delta(bundle, tree, &output.tree);
    let late_targets: HashMap<String, f64> = output.report.targets.clone().into_iter().collect();
    let held_detail = if retargeted {
        format!(
            "the change exceeds the reserve, targets moved to {late_targets:?}; unchanged branches touched: {}",
            if touched.is_empty() { "none".to_string() } else { touched.join(", ") }
        )
    } else {
        "previous common targets held; every change absorbed in its own branch".to_string()
    };
    let held_detail = if released.is_empty() { held_detail } else { format!("{held_detail}; reserve released: {}", released.join(", ")) };
    output.report.check("targets held", !retargeted, held_detail);
    let touched_detail = if register_touched.is_empty() { "none".to_string() } else { register_touched.join(", ") };
    output.report.check("register branches touched", true, touched_detail);
    for note in notes {
        output.report.check("moved port", true, note);
    }
    if !removed.is_empty() {
        output.report.check("removed sinks", true, removed.join(" "));
    }
    let _ = refine::MEASURE_FORMAT;
    let _ = View::Late;
    output.report.met = output.report.checks.iter().all(|c| c.pass || c.name == "targets held");
    output.report.runtime_s = started.elapsed().as_secs_f64();
    output.text = build::report_text(&output.report);
    Ok(output)
}

#[cfg(test)]
mod tests {
    use super::*;
    use crate::bundle::sample;
    use crate::changes::Change;

    fn bundle_with(name: &str, edit: impl Fn(&str, String) -> String) -> Bundle {
        let dir = sample::folder(name);
        sample::write_with(&dir, edit);
        Bundle::load(&dir).unwrap()
    }

    #[test]
    fn unchanged_bundle_keeps_everything() {
        let bundle = bundle_with("algo-eco-same", |_, t| t);
        let first = build::run(&bundle, &Options::default()).unwrap();
        let again = run(&bundle, &first.tree, &Options::default()).unwrap();
        println!("{}", again.text);
        assert_eq!(again.changes.changes.len(), 1, "{}", again.changes.to_text());
        let c = again.report.counts;
        assert_eq!(c.cells.changed + c.cells.added + c.cells.removed, 0);
        assert!(c.cells.kept > 0);
    }

    #[test]
    fn tree_holds_every_port_delay_and_the_window() {
        let bundle = bundle_with("algo-eco-delays", |_, t| t);
        let first = build::run(&bundle, &Options::default()).unwrap();
        let again = run(&bundle, &first.tree, &Options::default()).unwrap();
        for output in [&first, &again] {
            let tree = &output.tree;
            assert!((tree.window_ps - 0.5 * 0.4 * 22.5).abs() < 1e-9, "{}", tree.window_ps);
            assert_eq!(tree.delays.len(), 2 * 2 * bundle.modes.len());
            for scenario in &output.report.scenarios {
                let delays = tree
                    .delays
                    .iter()
                    .find(|d| d.mode == scenario.mode && d.corner == scenario.corner && d.view == "late")
                    .unwrap();
                assert!(!scenario.ports.is_empty());
                for port in &scenario.ports {
                    let name = format!("{}/{}", port.inst, port.pin);
                    assert!((delays.port_ps[&name] - port.arrival_ps).abs() < 1e-9, "{name}");
                    assert!((delays.arrival_ps[&name] - port.trunk_ps).abs() < 1e-9, "{name}");
                }
            }
            let read = Tree::from_json(&tree.to_json().unwrap(), "tree.json").unwrap();
            assert_eq!(read.delays.len(), tree.delays.len());
            assert_eq!(read.delays[0].port_ps.len(), tree.delays[0].port_ps.len());
        }
    }

    #[test]
    fn moved_port_is_rerouted_and_the_rest_is_kept() {
        let bundle = bundle_with("algo-eco-base", |_, t| t);
        let first = build::run(&bundle, &Options::default()).unwrap();
        // the second tile moves 8 um down with its port
        let moved = bundle_with("algo-eco-moved", |name, text| {
            if name == "floorplan.def" {
                text.replace("u_tile1 tile + FIXED ( 110000 20000 )", "u_tile1 tile + FIXED ( 110000 12000 )")
            } else {
                text
            }
        });
        let eco = run(&moved, &first.tree, &Options::default()).unwrap();
        println!("{}", eco.text);
        println!("{}", eco.changes.to_text());
        let c = eco.report.counts;
        assert!(c.cells.kept >= 3, "{c:?}");
        assert!(c.cells.added + c.cells.changed >= 1);
        assert!(eco.changes.changes.iter().any(|x| matches!(x, Change::Remove(_))));
        for s in &eco.report.scenarios {
            assert!(s.skew_ps <= 0.4 * 22.5 + 1e-6, "{} {}", s.corner, s.skew_ps);
        }
    }
}
