use crate::json::{RcCorner, WireRc};
use crate::lef::Lef;
use crate::liberty::{Arc, Cell, Library, Table};
use crate::{Error, Result};

/// Edge at a cell output.
#[derive(Clone, Copy, Debug, PartialEq, Eq, Hash)]
pub enum Edge {
    Rise,
    Fall,
}

impl Edge {
    pub fn flip(self) -> Edge {
        match self {
            Edge::Rise => Edge::Fall,
            Edge::Fall => Edge::Rise,
        }
    }
}

#[derive(Clone, Debug, PartialEq)]
pub struct RcNode {
    pub parent: Option<usize>,
    /// resistance from the parent, ohm
    pub r_ohm: f64,
    /// wire capacitance lumped at the node, fF
    pub c_ff: f64,
    /// pin load at the node, fF
    pub pin_cap_ff: f64,
    /// caller's sink index
    pub sink: Option<usize>,
}

/// RC tree of one net. Node 0 is the driver output; every node's parent
/// comes before it.
#[derive(Clone, Debug, PartialEq)]
pub struct RcTree {
    pub nodes: Vec<RcNode>,
}

impl Default for RcTree {
    fn default() -> Self {
        RcTree::new()
    }
}

impl RcTree {
    pub fn new() -> RcTree {
        RcTree {
            nodes: vec![RcNode {
                parent: None,
                r_ohm: 0.0,
                c_ff: 0.0,
                pin_cap_ff: 0.0,
                sink: None,
            }],
        }
    }

    pub fn add(&mut self, parent: usize, r_ohm: f64, c_ff: f64) -> usize {
        self.nodes.push(RcNode {
            parent: Some(parent),
            r_ohm,
            c_ff,
            pin_cap_ff: 0.0,
            sink: None,
        });
        self.nodes.len() - 1
    }

    /// Adds a wire of `length_um` as a chain of pi sections, at most 20 um
    /// each, and returns its far node.
    pub fn add_wire(&mut self, parent: usize, length_um: f64, rc: &WireRc) -> usize {
        if length_um <= 0.0 {
            return parent;
        }
        let sections = (length_um / 20.0).ceil().max(1.0) as usize;
        let r = rc.r_ohm_per_um * length_um / sections as f64;
        let c = rc.c_ff_per_um * length_um / sections as f64;
        let mut node = parent;
        for _ in 0..sections {
            self.nodes[node].c_ff += c / 2.0;
            node = self.add(node, r, c / 2.0);
        }
        node
    }

    pub fn add_via(&mut self, parent: usize, r_ohm: f64) -> usize {
        self.add(parent, r_ohm, 0.0)
    }

    /// Adds wire runs (layer, um) at each layer's default width, with the
    /// resistance of every cut between consecutive layers, starting on
    /// `from_layer` at `parent`. Returns the far node.
    pub fn add_runs(
        &mut self,
        parent: usize,
        from_layer: Option<&str>,
        runs: &[(String, f64)],
        rc: &RcCorner,
        lef: &Lef,
    ) -> Result<usize> {
        let mut node = parent;
        let mut layer = from_layer.map(str::to_string);
        for (next, length) in runs {
            if let Some(current) = &layer {
                if current != next {
                    node = self.add_cuts(node, current, next, rc, lef)?;
                }
            }
            node = self.add_wire(node, *length, rc.default_wire(next)?);
            layer = Some(next.clone());
        }
        Ok(node)
    }

    /// Adds the via stack between two routing layers.
    pub fn add_cuts(&mut self, parent: usize, a: &str, b: &str, rc: &RcCorner, lef: &Lef) -> Result<usize> {
        let mut r = 0.0;
        for cut in lef.cuts_between(a, b) {
            r += rc
                .vias
                .get(cut)
                .ok_or_else(|| Error::input(format!("rc: via layer {cut} has no resistance")))?;
        }
        Ok(if r > 0.0 { self.add_via(parent, r) } else { parent })
    }

    pub fn set_sink(&mut self, node: usize, sink: usize, pin_cap_ff: f64) {
        self.nodes[node].sink = Some(sink);
        self.nodes[node].pin_cap_ff += pin_cap_ff;
    }

    pub fn wire_cap(&self) -> f64 {
        self.nodes.iter().map(|n| n.c_ff).sum()
    }

    pub fn pin_cap(&self) -> f64 {
        self.nodes.iter().map(|n| n.pin_cap_ff).sum()
    }

    pub fn total_cap(&self) -> f64 {
        self.wire_cap() + self.pin_cap()
    }

    /// Capacitance at and below each node.
    pub fn downstream_cap(&self) -> Vec<f64> {
        let mut down: Vec<f64> = self.nodes.iter().map(|n| n.c_ff + n.pin_cap_ff).collect();
        for i in (1..self.nodes.len()).rev() {
            if let Some(p) = self.nodes[i].parent {
                down[p] += down[i];
            }
        }
        down
    }

    /// Elmore delay from the driver output to every node, ps.
    pub fn elmore(&self) -> Vec<f64> {
        let down = self.downstream_cap();
        let mut delay = vec![0.0; self.nodes.len()];
        for i in 1..self.nodes.len() {
            let p = self.nodes[i].parent.unwrap_or(0);
            // ohm x fF is 1e-3 ps
            delay[i] = delay[p] + self.nodes[i].r_ohm * down[i] * 1e-3;
        }
        delay
    }

    /// First three moments of the driving-point admittance (fF, fF.ohm,
    /// fF.ohm^2), from the leaves up.
    pub fn admittance_moments(&self) -> (f64, f64, f64) {
        let n = self.nodes.len();
        let mut y1: Vec<f64> = self.nodes.iter().map(|n| n.c_ff + n.pin_cap_ff).collect();
        let mut y2 = vec![0.0; n];
        let mut y3 = vec![0.0; n];
        for i in (1..n).rev() {
            let r = self.nodes[i].r_ohm;
            let (a, b, c) = (y1[i], y2[i], y3[i]);
            let p = self.nodes[i].parent.unwrap_or(0);
            y1[p] += a;
            y2[p] += b - r * a * a;
            y3[p] += c - 2.0 * r * a * b + r * r * a * a * a;
        }
        (y1[0], y2[0], y3[0])
    }

    /// Pi model (near cap, resistance in ohm, far cap) of the driving point.
    pub fn pi_model(&self) -> (f64, f64, f64) {
        let (y1, y2, y3) = self.admittance_moments();
        if y2.abs() < 1e-12 || y3.abs() < 1e-18 {
            return (y1, 0.0, 0.0);
        }
        let c2 = (y2 * y2 / y3).clamp(0.0, y1);
        let c1 = y1 - c2;
        let r = -(y3 * y3) / (y2 * y2 * y2);
        (c1, r.max(0.0), c2)
    }
}

#[derive(Clone, Debug, PartialEq)]
pub struct SinkTiming {
    pub node: usize,
    pub sink: usize,
    /// from the driver input threshold to the sink, derated
    pub delay_ps: f64,
    pub slew_ps: f64,
    pub wire_ps: f64,
}

#[derive(Clone, Debug, PartialEq)]
pub struct StageTiming {
    pub edge: Edge,
    pub cell_delay_ps: f64,
    pub driver_slew_ps: f64,
    pub load_ff: f64,
    pub ceff_ff: f64,
    pub sinks: Vec<SinkTiming>,
}

impl StageTiming {
    pub fn sink(&self, sink: usize) -> Option<&SinkTiming> {
        self.sinks.iter().find(|s| s.sink == sink)
    }

    pub fn max_slew(&self) -> f64 {
        self.sinks
            .iter()
            .map(|s| s.slew_ps)
            .fold(self.driver_slew_ps, f64::max)
    }
}

/// Ratio of the slew of a single-pole step response to its time constant,
/// for the library's slew thresholds (ln 9 at 10% and 90%).
pub fn slew_factor(library: &Library) -> f64 {
    let lower = library.slew_lower / 100.0;
    let upper = library.slew_upper / 100.0;
    ((1.0 - lower) / (1.0 - upper)).ln()
}

fn arc_tables(arc: &Arc, edge: Edge) -> Option<(&Table, &Table)> {
    match edge {
        Edge::Rise => Some((arc.cell_rise.as_ref()?, arc.rise_transition.as_ref()?)),
        Edge::Fall => Some((arc.cell_fall.as_ref()?, arc.fall_transition.as_ref()?)),
    }
}

/// Effective capacitance of a pi load seen by a driver whose output is a
/// ramp of `slew_ps` (measured between the library thresholds): the
/// capacitance that takes the same charge as the pi load by the end of the
/// ramp.
pub fn effective_cap(c1: f64, r_ohm: f64, c2: f64, slew_ps: f64, library: &Library) -> f64 {
    let span = ((library.slew_upper - library.slew_lower) / 100.0).max(0.1);
    let ramp = (slew_ps / span).max(1e-3);
    let tau = r_ohm * c2 * 1e-3;
    if tau < 1e-9 {
        return c1 + c2;
    }
    let x = ramp / tau;
    c1 + c2 * (1.0 - (1.0 - (-x).exp()) / x)
}

/// Delay and slew from the input of `cell` (pin `input`) to every sink of
/// `tree`, for output edge `edge`, with every delay multiplied by `derate`.
pub fn stage(
    cell: &Cell,
    input: &str,
    edge: Edge,
    input_slew_ps: f64,
    tree: &RcTree,
    derate: f64,
    library: &Library,
) -> Result<StageTiming> {
    let output = cell
        .outputs()
        .find(|o| o.arc_from(input).is_some())
        .ok_or_else(|| Error::input(format!("cell {}: no arc from pin {input}", cell.name)))?;
    let arc = output.arc_from(input).expect("arc checked above");
    let (delay_table, slew_table) = arc_tables(arc, edge).ok_or_else(|| {
        Error::input(format!(
            "cell {}: arc {input} -> {} has no {:?} tables",
            cell.name, output.name, edge
        ))
    })?;

    // ceff iteration
    let load = tree.total_cap();
    let (c1, r, c2) = tree.pi_model();
    let mut ceff = load;
    for _ in 0..20 {
        let slew = slew_table.lookup(input_slew_ps, ceff).max(0.1);
        let next = effective_cap(c1, r, c2, slew, library);
        if (next - ceff).abs() < 1e-4 {
            ceff = next;
            break;
        }
        ceff = next;
    }
    let cell_delay = delay_table.lookup(input_slew_ps, ceff);
    let driver_slew = slew_table.lookup(input_slew_ps, ceff).max(0.0);

    // wire to each sink
    let elmore = tree.elmore();
    let factor = slew_factor(library);
    let mut sinks = Vec::new();
    for (i, node) in tree.nodes.iter().enumerate() {
        let Some(sink) = node.sink else { continue };
        let step = factor * elmore[i];
        sinks.push(SinkTiming {
            node: i,
            sink,
            delay_ps: (cell_delay + elmore[i]) * derate,
            slew_ps: (driver_slew * driver_slew + step * step).sqrt(),
            wire_ps: elmore[i] * derate,
        });
    }
    Ok(StageTiming {
        edge,
        cell_delay_ps: cell_delay * derate,
        driver_slew_ps: driver_slew,
        load_ff: load,
        ceff_ff: ceff,
        sinks,
    })
}

/// `stage` for a one-input cell of a corner's library, derated in `view`.
pub fn cell_stage(
    corner: &crate::bundle::Corner,
    view: crate::json::View,
    master: &str,
    edge: Edge,
    input_slew_ps: f64,
    tree: &RcTree,
) -> Result<StageTiming> {
    let cell = corner.library.cell(master)?;
    let (input, _, _) = cell
        .single_arc()
        .ok_or_else(|| Error::input(format!("cell {master} at corner {} is not a one-input cell", corner.name)))?;
    stage(cell, &input.name, edge, input_slew_ps, tree, corner.derate(view), &corner.library)
}

/// Wire delay and slew from an ideal source of `source_slew_ps` (a port
/// driven by the clock root), with the same Elmore and slew rules.
pub fn ideal_stage(source_slew_ps: f64, tree: &RcTree, derate: f64, library: &Library) -> Vec<SinkTiming> {
    let elmore = tree.elmore();
    let factor = slew_factor(library);
    tree.nodes
        .iter()
        .enumerate()
        .filter_map(|(i, node)| {
            let sink = node.sink?;
            let step = factor * elmore[i];
            Some(SinkTiming {
                node: i,
                sink,
                delay_ps: elmore[i] * derate,
                slew_ps: (source_slew_ps * source_slew_ps + step * step).sqrt(),
                wire_ps: elmore[i] * derate,
            })
        })
        .collect()
}

#[cfg(test)]
mod tests {
    use super::*;
    use crate::liberty::{Direction, Pin};

    fn buffer() -> (Cell, Library) {
        let table = |base: f64, slope: f64| Table {
            slew: vec![10.0, 80.0],
            load: vec![1.0, 41.0],
            values: vec![vec![base, base + 40.0 * slope], vec![base + 10.0, base + 10.0 + 40.0 * slope]],
        };
        let arc = Arc {
            related_pin: "A".into(),
            timing_type: "combinational".into(),
            timing_sense: "positive_unate".into(),
            cell_rise: Some(table(20.0, 1.0)),
            cell_fall: Some(table(22.0, 1.0)),
            rise_transition: Some(table(8.0, 2.0)),
            fall_transition: Some(table(7.0, 2.0)),
        };
        let pin = |name: &str, direction, arcs| Pin {
            name: name.into(),
            direction,
            capacitance: 0.6,
            rise_capacitance: None,
            fall_capacitance: None,
            max_capacitance: None,
            max_transition: None,
            clock: false,
            arcs,
        };
        let cell = Cell {
            name: "BUF".into(),
            area: 0.1,
            pins: vec![pin("A", Direction::Input, vec![]), pin("Y", Direction::Output, vec![arc])],
        };
        (cell, Library::default())
    }

    #[test]
    fn elmore_of_a_chain() {
        let mut t = RcTree::new();
        let a = t.add(0, 100.0, 2.0);
        let b = t.add(a, 200.0, 3.0);
        t.set_sink(b, 0, 1.0);
        let d = t.elmore();
        // 100 ohm x 6 fF + 200 ohm x 4 fF = 1400 ohm.fF = 1.4 ps
        assert!((d[b] - 1.4).abs() < 1e-9);
        assert!((t.total_cap() - 6.0).abs() < 1e-12);
    }

    #[test]
    fn wire_sections_keep_totals() {
        let rc = WireRc {
            width_um: 0.032,
            r_ohm_per_um: 11.9,
            c_ff_per_um: 0.176,
        };
        let mut t = RcTree::new();
        let end = t.add_wire(0, 100.0, &rc);
        t.set_sink(end, 0, 0.0);
        assert!((t.wire_cap() - 17.6).abs() < 1e-9);
        // a distributed line is RC / 2: 1190 ohm x 17.6 fF / 2 = 10.47 ps
        let d = t.elmore()[end];
        assert!((d - 10.472).abs() < 0.01, "{d}");
    }

    #[test]
    fn runs_add_via_stacks() {
        let mut lef = Lef::new(1000);
        lef.add(crate::bundle::sample::TECH, "tech.lef").unwrap();
        assert_eq!(lef.cuts_between("M7", "M4"), vec!["V4", "V5", "V6"]);
        let value = crate::json::parse_text(crate::bundle::sample::RC, "rc.json").unwrap();
        let rc = crate::json::rc(&value, "rc.json").unwrap().remove("slow").unwrap();
        let mut t = RcTree::new();
        let runs = vec![("M6".to_string(), 10.0), ("M7".to_string(), 10.0)];
        let end = t.add_runs(0, Some("M4"), &runs, &rc, &lef).unwrap();
        let r: f64 = t.nodes.iter().map(|n| n.r_ohm).sum();
        // V4 and V5 up to M6, V6 to M7, and 10 um on each
        assert!((r - (12.0 + 10.0 + 8.2 + 119.0 + 119.0)).abs() < 1e-9, "{r}");
        assert!(end > 0);
        assert!(t.add_runs(0, None, &[("M9".to_string(), 1.0)], &rc, &lef).is_err());
    }

    #[test]
    fn pi_model_of_a_lumped_load_is_the_load() {
        let mut t = RcTree::new();
        t.set_sink(0, 0, 5.0);
        let (c1, r, c2) = t.pi_model();
        assert!((c1 - 5.0).abs() < 1e-12 && r == 0.0 && c2 == 0.0);
        let mut t = RcTree::new();
        let n = t.add(0, 1000.0, 0.0);
        t.set_sink(n, 0, 10.0);
        let (c1, r, c2) = t.pi_model();
        assert!(c1.abs() < 1e-9 && (r - 1000.0).abs() < 1e-6 && (c2 - 10.0).abs() < 1e-9);
    }

    #[test]
    fn effective_cap_shields_far_load() {
        let lib = Library::default();
        assert!((effective_cap(2.0, 0.0, 8.0, 20.0, &lib) - 10.0).abs() < 1e-12);
        let shielded = effective_cap(2.0, 2000.0, 8.0, 20.0, &lib);
        assert!(shielded > 2.0 && shielded < 10.0);
        assert!(effective_cap(2.0, 2000.0, 8.0, 200.0, &lib) > shielded);
    }

    #[test]
    fn stage_adds_wire_and_derate() {
        let (cell, lib) = buffer();
        let mut t = RcTree::new();
        t.set_sink(0, 7, 11.0);
        let s = stage(&cell, "A", Edge::Rise, 10.0, &t, 1.0, &lib).unwrap();
        // lumped 11 fF: 20 + 10 x 1.0 = 30 ps, slew 8 + 10 x 2 = 28 ps
        assert!((s.cell_delay_ps - 30.0).abs() < 1e-9);
        assert!((s.sink(7).unwrap().slew_ps - 28.0).abs() < 1e-9);
        let slow = stage(&cell, "A", Edge::Rise, 10.0, &t, 1.05, &lib).unwrap();
        assert!((slow.sink(7).unwrap().delay_ps - 31.5).abs() < 1e-9);

        let rc = WireRc {
            width_um: 0.032,
            r_ohm_per_um: 11.9,
            c_ff_per_um: 0.176,
        };
        let mut w = RcTree::new();
        let end = w.add_wire(0, 200.0, &rc);
        w.set_sink(end, 3, 2.0);
        let s = stage(&cell, "A", Edge::Fall, 10.0, &w, 1.0, &lib).unwrap();
        let sink = s.sink(3).unwrap();
        assert!(s.ceff_ff < w.total_cap());
        assert!((sink.delay_ps - s.cell_delay_ps - w.elmore()[end]).abs() < 1e-9);
        let step = 9f64.ln() * w.elmore()[end];
        assert!((sink.slew_ps - (s.driver_slew_ps.powi(2) + step * step).sqrt()).abs() < 1e-9);
        assert!(stage(&cell, "B", Edge::Rise, 10.0, &w, 1.0, &lib).is_err());
    }

    #[test]
    fn cell_stage_takes_the_corner_derate() {
        let dir = crate::bundle::sample::folder("cell-stage");
        crate::bundle::sample::write(&dir);
        let bundle = crate::bundle::Bundle::load(&dir).unwrap();
        std::fs::remove_dir_all(&dir).unwrap();
        let mut t = RcTree::new();
        t.set_sink(0, 0, 11.0);
        let slow = &bundle.corners[0];
        let late = cell_stage(slow, crate::json::View::Late, "BUF", Edge::Rise, 10.0, &t).unwrap();
        let early = cell_stage(slow, crate::json::View::Early, "BUF", Edge::Rise, 10.0, &t).unwrap();
        // sample slow BUF at 10 ps: 32 ps at 1 fF, 72 ps at 41 fF
        assert!((late.cell_delay_ps - 42.0 * 1.05).abs() < 1e-9);
        assert!((early.cell_delay_ps - 42.0 * 0.95).abs() < 1e-9);
        assert!(cell_stage(slow, crate::json::View::Late, "DFF", Edge::Rise, 10.0, &t).is_err());
    }
}
