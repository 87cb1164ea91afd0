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
    pub fn add_cuts(
        &mut self,
        parent: usize,
        a: &str,
        b: &str,
        rc: &RcCorner,
        lef: &Lef,
    ) -> Result<usize> {
        let mut r = 0.0;
        for cut in lef.cuts_between(a, b) {
            r += rc
                .vias
                .get(cut)
                .ok_or_else(|| Error::input(format!("rc: via layer {cut} has no resistance")))?;
        }
        Ok(if r > 0.0 {
            self.add_via(parent, r)
        } else {
            parent
        })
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

/// Response of a network with transfer (1 + s/z) / prod(1 + s/p) to a
/// unit ramp from t = 0, as t + b + sum(k e^(-p t)). Times in ps.
#[derive(Clone, Debug)]
struct RampResponse {
    b: f64,
    terms: Vec<(f64, f64)>,
}

impl RampResponse {
    fn new(zero: Option<f64>, poles: &[f64]) -> RampResponse {
        let inverse_zero = zero.map_or(0.0, |z| 1.0 / z);
        let mut b = inverse_zero;
        let mut terms = Vec::new();
        for (k, &p) in poles.iter().enumerate() {
            b -= 1.0 / p;
            let mut product = 1.0;
            for (i, &q) in poles.iter().enumerate() {
                if i != k {
                    product *= 1.0 - p / q;
                }
            }
            terms.push(((1.0 - p * inverse_zero) / (p * product), p));
        }
        RampResponse { b, terms }
    }

    fn ramp(&self, t: f64) -> f64 {
        if t <= 0.0 {
            return 0.0;
        }
        t + self.b
            + self
                .terms
                .iter()
                .map(|(k, p)| k * (-p * t).exp())
                .sum::<f64>()
    }

    /// Output for an input rising from 0 to 1 between t0 and t0 + span.
    fn value(&self, t: f64, t0: f64, span: f64) -> f64 {
        (self.ramp(t - t0) - self.ramp(t - t0 - span)) / span
    }

    /// Integral of (input - output) up to t for the unsaturated unit ramp,
    /// proportional to the charge drawn through the driver resistance.
    fn charge(&self, t: f64) -> f64 {
        -(self.b * t
            + self
                .terms
                .iter()
                .map(|(k, p)| k / p * (1.0 - (-p * t).exp()))
                .sum::<f64>())
    }

    fn ramp_slope(&self, t: f64) -> f64 {
        if t <= 0.0 {
            return 0.0;
        }
        1.0 - self
            .terms
            .iter()
            .map(|(k, p)| k * p * (-p * t).exp())
            .sum::<f64>()
    }

    fn value_slope(&self, t: f64, t0: f64, span: f64) -> f64 {
        (self.ramp_slope(t - t0) - self.ramp_slope(t - t0 - span)) / span
    }

    /// Time at which the output of the saturated ramp reaches v: Newton
    /// steps kept inside a shrinking bracket, bisection where they leave it.
    fn crossing(&self, v: f64, t0: f64, span: f64, upper: f64) -> Option<f64> {
        let (mut low, mut high) = (t0, upper.max(t0 + span));
        let mut grow = 0;
        while self.value(high, t0, span) < v {
            high = t0 + 2.0 * (high - t0) + 1.0;
            grow += 1;
            if grow > 60 {
                return None;
            }
        }
        let mut t = 0.5 * (low + high);
        for _ in 0..100 {
            let f = self.value(t, t0, span) - v;
            if f < 0.0 {
                low = t;
            } else {
                high = t;
            }
            let slope = self.value_slope(t, t0, span);
            let mut next = if slope > 0.0 { t - f / slope } else { f64::NAN };
            if !(next > low && next < high) {
                next = 0.5 * (low + high);
            }
            if (next - t).abs() < 1e-7 * (1.0 + t.abs()) || high - low < 1e-9 * (1.0 + high.abs()) {
                return Some(next);
            }
            t = next;
        }
        Some(t)
    }
}

/// Library thresholds as fractions of the swing.
#[derive(Clone, Copy, Debug)]
struct Thresholds {
    middle: f64,
    lower: f64,
    upper: f64,
    derate: f64,
}

impl Thresholds {
    fn of(library: &Library) -> Thresholds {
        Thresholds {
            middle: library.output_threshold / 100.0,
            lower: library.slew_lower / 100.0,
            upper: library.slew_upper / 100.0,
            derate: if library.slew_derate > 0.0 {
                library.slew_derate
            } else {
                1.0
            },
        }
    }
}

/// Driver model fitted to the NLDM tables: a ramp of `span` ps starting at
/// `t0` (the input crossing is t = 0) behind `rd` kohm, seen through the
/// pi load. `waveform` is the pi load's response at the driver pin.
struct Driver {
    ceff: f64,
    gate_delay: f64,
    table_slew: f64,
    t0: f64,
    span: f64,
    waveform: Option<RampResponse>,
    poles: Vec<f64>,
    zero: Option<f64>,
    upper: f64,
}

fn solve3(m: [[f64; 3]; 3], r: [f64; 3]) -> Option<[f64; 3]> {
    let mut a = [[0.0; 4]; 3];
    for i in 0..3 {
        a[i][..3].copy_from_slice(&m[i]);
        a[i][3] = r[i];
    }
    for col in 0..3 {
        let pivot = (col..3).max_by(|&x, &y| a[x][col].abs().total_cmp(&a[y][col].abs()))?;
        if a[pivot][col].abs() < 1e-300 {
            return None;
        }
        a.swap(col, pivot);
        let pivot_row = a[col];
        for (row, line) in a.iter_mut().enumerate() {
            if row != col {
                let f = line[col] / pivot_row[col];
                for (value, p) in line.iter_mut().zip(pivot_row.iter()).skip(col) {
                    *value -= f * p;
                }
            }
        }
    }
    Some([a[0][3] / a[0][0], a[1][3] / a[1][1], a[2][3] / a[2][2]])
}

/// Fits the driver to a pi load (near cap, resistance in kohm, far cap)
/// after Dartu, Menezes and Pileggi: the ramp and its resistance must give
/// the table's delay and lower-threshold time on Ceff, and Ceff must draw
/// the same charge as the pi load over the transition.
fn fit_driver(
    delay: &Table,
    slew: &Table,
    input_slew: f64,
    near: f64,
    r: f64,
    far: f64,
    th: Thresholds,
) -> Driver {
    let total = near + far;
    let table = |c: f64| {
        (
            delay.lookup(input_slew, c),
            slew.lookup(input_slew, c).max(1e-3) * th.derate,
        )
    };
    let lumped = |c: f64| -> Driver {
        let (d, s) = table(c);
        Driver {
            ceff: c,
            gate_delay: d,
            table_slew: s / th.derate,
            t0: 0.0,
            span: 0.0,
            waveform: None,
            poles: Vec::new(),
            zero: None,
            upper: 0.0,
        }
    };

    // drive resistance from the delay slope at the total load
    let rd = -th.middle.ln()
        * (delay.lookup(input_slew, total + 1.0) - delay.lookup(input_slew, total)).abs();
    if rd < 1e-5 || r < rd * 1e-3 || far <= 0.0 || far < near * 1e-3 || r <= 0.0 {
        return lumped(total);
    }

    // pi load behind rd: poles of 1 + b s + a s^2 and the far branch's zero
    let (poles, zero, fixed_ceff) = if near < far * 1e-3 {
        (
            vec![1.0 / (far * (rd + r))],
            Some(1.0 / (r * far)),
            Some(far),
        )
    } else {
        let a = rd * r * near * far;
        let b = rd * (near + far) + r * far;
        let root = (b * b - 4.0 * a).max(0.0).sqrt();
        (
            vec![(b + root) / (2.0 * a), (b - root) / (2.0 * a)],
            Some(1.0 / (r * far)),
            None,
        )
    };
    let pi = RampResponse::new(zero, &poles);
    let upper_of = |t0: f64, span: f64| t0 + span + 2.0 * total * (rd + r);

    // residuals of the three conditions for (t0, span, ceff)
    let residual = |x: [f64; 3]| -> Option<[f64; 3]> {
        let (t0, span, c) = (x[0], x[1], x[2]);
        if span <= 0.0 || c <= 0.0 || c > total * (1.0 + 1e-9) {
            return None;
        }
        let (d, s) = table(c);
        let lumped = RampResponse::new(None, &[1.0 / (rd * c)]);
        let t_low = d - s * (th.middle - th.lower) / (th.upper - th.lower);
        let window = (s / (th.upper - th.lower)).min(1.4 * span);
        Some([
            lumped.value(d, t0, span) - th.middle,
            lumped.value(t_low, t0, span) - th.lower,
            if fixed_ceff.is_some() {
                0.0
            } else {
                (pi.charge(window) - lumped.charge(window)) / window
            },
        ])
    };

    let start = |c: f64| -> [f64; 3] {
        let (d, s) = table(c);
        let span = s / (th.upper - th.lower);
        [
            d + (1.0 - th.middle).ln() * rd * c - th.middle * span,
            span,
            c,
        ]
    };
    let newton = |mut x: [f64; 3]| -> Option<[f64; 3]> {
        for _ in 0..100 {
            let f = residual(x)?;
            let mut jacobian = [[0.0; 3]; 3];
            for (j, scale) in [
                x[1].abs().max(1.0),
                x[1].abs().max(1.0),
                x[2].abs().max(1e-3),
            ]
            .iter()
            .enumerate()
            {
                let h = 1e-6 * scale;
                let mut y = x;
                y[j] += h;
                let g = residual(y).or_else(|| {
                    y[j] = x[j] - h;
                    residual(y).map(|g| {
                        let mut g = g;
                        for k in 0..3 {
                            g[k] = 2.0 * f[k] - g[k];
                        }
                        g
                    })
                })?;
                for i in 0..3 {
                    jacobian[i][j] = (g[i] - f[i]) / h;
                }
            }
            if fixed_ceff.is_some() {
                jacobian[2] = [0.0, 0.0, 1.0];
            }
            let step = solve3(jacobian, [-f[0], -f[1], -f[2]])?;
            let mut next = x;
            let mut damping = 1.0;
            loop {
                for i in 0..3 {
                    next[i] = x[i] + damping * step[i];
                }
                next[2] = next[2].clamp(total * 1e-6, total);
                if next[1] > 0.0 || damping < 1e-3 {
                    break;
                }
                damping *= 0.5;
            }
            let done = (0..3).all(|i| (next[i] - x[i]).abs() <= 1e-7 * x[i].abs().max(1e-3));
            x = next;
            if done {
                return residual(x).map(|_| x);
            }
        }
        None
    };

    let solution = match fixed_ceff {
        Some(c) => newton(start(c)),
        None => newton(start(total)).or_else(|| newton(start(near))),
    };
    let Some([t0, span, ceff]) = solution else {
        return lumped(total);
    };
    let (gate_delay, table_slew) = table(ceff);
    Driver {
        ceff,
        gate_delay,
        table_slew: table_slew / th.derate,
        t0,
        span,
        waveform: Some(pi),
        poles,
        zero,
        upper: upper_of(t0, span),
    }
}

/// Delay and slew from the input of `cell` (pin `input`) to every sink of
/// `tree`, for output edge `edge`, with every delay multiplied by `derate`.
/// The driver is fitted to the tree's pi model and each sink sees the
/// driver's waveform through one pole at its Elmore delay.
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
    let th = Thresholds::of(library);

    // driver
    let load = tree.total_cap();
    let (near, r_ohm, far) = tree.pi_model();
    let driver = fit_driver(
        delay_table,
        slew_table,
        input_slew_ps,
        near,
        r_ohm * 1e-3,
        far,
        th,
    );
    let (driver_slew, driver_crossing) = match &driver.waveform {
        Some(wave) => {
            let low = wave.crossing(th.lower, driver.t0, driver.span, driver.upper);
            let middle = wave.crossing(th.middle, driver.t0, driver.span, driver.upper);
            let high = wave.crossing(th.upper, driver.t0, driver.span, driver.upper);
            match (low, middle, high) {
                (Some(l), Some(m), Some(h)) => ((h - l) / th.derate, Some(m)),
                _ => (driver.table_slew, None),
            }
        }
        None => (driver.table_slew, None),
    };
    let gate_delay = match (&driver.waveform, driver.poles.len(), driver_crossing) {
        // with no near capacitance the fitted waveform gives the delay
        (Some(_), 1, Some(m)) => m,
        _ => driver.gate_delay,
    };

    // each sink through one pole at its Elmore delay
    let elmore = tree.elmore();
    let mut sinks = Vec::new();
    for (i, node) in tree.nodes.iter().enumerate() {
        let Some(sink) = node.sink else { continue };
        let tau = elmore[i];
        let mut wire = tau;
        let mut slew = driver_slew;
        if let (Some(_), Some(start)) = (&driver.waveform, driver_crossing) {
            if tau > 1e-3 * driver_slew && tau > 0.0 {
                let mut poles = driver.poles.clone();
                let mut p3 = 1.0 / tau;
                if poles.iter().any(|p| (p - p3).abs() < 1e-6 * p.abs()) {
                    p3 *= 1.0 + 1e-4;
                }
                poles.push(p3);
                let at_sink = RampResponse::new(driver.zero, &poles);
                let upper = driver.upper + 2.0 * tau;
                let low = at_sink.crossing(th.lower, driver.t0, driver.span, upper);
                let middle = at_sink.crossing(th.middle, driver.t0, driver.span, upper);
                let high = at_sink.crossing(th.upper, driver.t0, driver.span, upper);
                if let (Some(l), Some(m), Some(h)) = (low, middle, high) {
                    wire = if m - start < 0.0 { tau } else { m - start };
                    slew = ((h - l) / th.derate).max(driver_slew);
                }
            }
        }
        sinks.push(SinkTiming {
            node: i,
            sink,
            delay_ps: (gate_delay + wire) * derate,
            slew_ps: slew,
            wire_ps: wire * derate,
        });
    }
    Ok(StageTiming {
        edge,
        cell_delay_ps: gate_delay * derate,
        driver_slew_ps: driver_slew,
        load_ff: load,
        ceff_ff: driver.ceff,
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
    let (input, _, _) = cell.single_arc().ok_or_else(|| {
        Error::input(format!(
            "cell {master} at corner {} is not a one-input cell",
            corner.name
        ))
    })?;
    stage(
        cell,
        &input.name,
        edge,
        input_slew_ps,
        tree,
        corner.derate(view),
        &corner.library,
    )
}

/// Wire delay and slew from a port with no driving cell and a ramp of
/// `source_slew_ps`: the Elmore delay is taken as the time constant of an
/// exponential, so the delay is ln 2 of it and the slew grows by ln 9 of it
/// at 10% and 90%.
pub fn ideal_stage(
    source_slew_ps: f64,
    tree: &RcTree,
    derate: f64,
    library: &Library,
) -> Vec<SinkTiming> {
    let elmore = tree.elmore();
    let th = Thresholds::of(library);
    let factor = slew_factor(library) / th.derate;
    tree.nodes
        .iter()
        .enumerate()
        .filter_map(|(i, node)| {
            let sink = node.sink?;
            let wire = -(1.0 - th.middle).ln() * elmore[i];
            Some(SinkTiming {
                node: i,
                sink,
                delay_ps: wire * derate,
                slew_ps: source_slew_ps + factor * elmore[i],
                wire_ps: wire * derate,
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
            values: vec![
                vec![base, base + 40.0 * slope],
                vec![base + 10.0, base + 10.0 + 40.0 * slope],
            ],
        };
        let arc = Arc {
            related_pin: "A".into(),
            timing_type: "combinational".into(),
            timing_sense: "positive_unate".into(),
            when: None,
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
            pins: vec![
                pin("A", Direction::Input, vec![]),
                pin("Y", Direction::Output, vec![arc]),
            ],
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
        let rc = crate::json::rc(&value, "rc.json")
            .unwrap()
            .remove("slow")
            .unwrap();
        let mut t = RcTree::new();
        let runs = vec![("M6".to_string(), 10.0), ("M7".to_string(), 10.0)];
        let end = t.add_runs(0, Some("M4"), &runs, &rc, &lef).unwrap();
        let r: f64 = t.nodes.iter().map(|n| n.r_ohm).sum();
        // V4 and V5 up to M6, V6 to M7, and 10 um on each
        assert!(
            (r - (12.0 + 10.0 + 8.2 + 119.0 + 119.0)).abs() < 1e-9,
            "{r}"
        );
        assert!(end > 0);
        assert!(t
            .add_runs(0, None, &[("M9".to_string(), 1.0)], &rc, &lef)
            .is_err());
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

    /// BUFx12 at SS, rise, from the ASAP7 INVBUF library: input slews 10
    /// and 20 ps, loads 5.76 to 92.16 fF.
    fn bufx12_slow() -> (Cell, Library) {
        let table = |rows: [[f64; 5]; 2]| Table {
            slew: vec![10.0, 20.0],
            load: vec![5.76, 11.52, 23.04, 46.08, 92.16],
            values: rows.iter().map(|r| r.to_vec()).collect(),
        };
        let delay = table([
            [31.3543, 35.837, 43.3837, 56.883, 82.6566],
            [35.0087, 39.4826, 47.0244, 60.5187, 86.3238],
        ]);
        let slew = table([
            [17.9482, 24.9278, 38.8372, 67.1526, 124.972],
            [17.9346, 24.925, 38.8381, 67.1606, 124.967],
        ]);
        let (mut cell, lib) = buffer();
        let arc = &mut cell.pins[1].arcs[0];
        arc.cell_rise = Some(delay);
        arc.rise_transition = Some(slew);
        (cell, lib)
    }

    /// 20-section ladder of `um` at 11.9 ohm/um and 0.176 fF/um with half
    /// sections at both ends, loaded by 0.511 fF.
    fn ladder(um: f64) -> (RcTree, usize) {
        let n = 20;
        let (r, c) = (11.9 * um / n as f64, 0.176 * um / n as f64);
        let mut t = RcTree::new();
        t.nodes[0].c_ff = c / 2.0;
        let mut at = 0;
        for i in 0..n {
            at = t.add(at, r, if i == n - 1 { c / 2.0 } else { c });
        }
        t.set_sink(at, 0, 0.511385);
        (t, at)
    }

    #[test]
    fn driver_and_wire_follow_the_timer() {
        // OpenSTA 3.1 with its default delay calculator on the same ladder
        // written as SPEF, input slew 15.35 ps: gate delay, driver slew,
        // wire delay and sink slew in ps
        let expected = [
            (50.0, 35.305, 23.503, 2.854, 24.747),
            (200.0, 40.567, 59.969, 36.023, 123.681),
            (400.0, 42.222, 77.221, 133.821, 422.060),
        ];
        let (cell, lib) = bufx12_slow();
        for (um, gate, driver, wire, sink) in expected {
            let (t, _) = ladder(um);
            let s = stage(&cell, "A", Edge::Rise, 15.35, &t, 1.0, &lib).unwrap();
            let close = |a: f64, b: f64| (a - b).abs() <= 0.15 + 0.003 * b;
            assert!(
                close(s.cell_delay_ps, gate),
                "{um} um: gate {} against {gate}",
                s.cell_delay_ps
            );
            assert!(
                close(s.driver_slew_ps, driver),
                "{um} um: driver slew {} against {driver}",
                s.driver_slew_ps
            );
            assert!(
                close(s.sinks[0].wire_ps, wire),
                "{um} um: wire {} against {wire}",
                s.sinks[0].wire_ps
            );
            assert!(
                close(s.sinks[0].slew_ps, sink),
                "{um} um: sink slew {} against {sink}",
                s.sinks[0].slew_ps
            );
            assert!(s.ceff_ff < t.total_cap());
        }
    }

    #[test]
    fn branches_follow_the_timer() {
        // 100 um trunk, then 50 um to a 0.511 fF pin and 200 um to a 1.121 fF
        // pin, in 10 um sections; OpenSTA 3.1 figures as above
        let (cell, lib) = bufx12_slow();
        let mut t = RcTree::new();
        let chain = |t: &mut RcTree, from: usize, sections: usize| {
            let mut at = from;
            for _ in 0..sections {
                t.nodes[at].c_ff += 0.88;
                at = t.add(at, 119.0, 0.88);
            }
            at
        };
        let trunk = chain(&mut t, 0, 10);
        let near = chain(&mut t, trunk, 5);
        let far = chain(&mut t, trunk, 20);
        t.set_sink(near, 0, 0.511385);
        t.set_sink(far, 1, 1.121);
        let s = stage(&cell, "A", Edge::Rise, 15.35, &t, 1.0, &lib).unwrap();
        let close = |a: f64, b: f64| (a - b).abs() <= 0.15 + 0.003 * b;
        assert!(close(s.cell_delay_ps, 41.975), "{}", s.cell_delay_ps);
        assert!(close(s.driver_slew_ps, 90.114), "{}", s.driver_slew_ps);
        let (a, b) = (s.sink(0).unwrap(), s.sink(1).unwrap());
        assert!(
            close(a.wire_ps, 56.621) && close(a.slew_ps, 200.668),
            "{a:?}"
        );
        assert!(
            close(b.wire_ps, 89.449) && close(b.slew_ps, 284.977),
            "{b:?}"
        );
    }

    #[test]
    fn port_net_uses_the_exponential_rule() {
        let (t, end) = ladder(100.0);
        let lib = Library::default();
        let s = ideal_stage(20.0, &t, 1.05, &lib);
        let tau = t.elmore()[end];
        assert!((s[0].delay_ps - 2f64.ln() * tau * 1.05).abs() < 1e-9);
        assert!((s[0].slew_ps - (20.0 + 9f64.ln() * tau)).abs() < 1e-9);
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
        let tau = w.elmore()[end];
        assert!((sink.delay_ps - s.cell_delay_ps - sink.wire_ps).abs() < 1e-9);
        assert!(
            sink.wire_ps < tau && sink.wire_ps > 0.5 * tau,
            "{} against {tau}",
            sink.wire_ps
        );
        assert!(sink.slew_ps > s.driver_slew_ps);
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
        let early =
            cell_stage(slow, crate::json::View::Early, "BUF", Edge::Rise, 10.0, &t).unwrap();
        // sample slow BUF at 10 ps: 32 ps at 1 fF, 72 ps at 41 fF
        assert!((late.cell_delay_ps - 42.0 * 1.05).abs() < 1e-9);
        assert!((early.cell_delay_ps - 42.0 * 0.95).abs() < 1e-9);
        assert!(cell_stage(slow, crate::json::View::Late, "DFF", Edge::Rise, 10.0, &t).is_err());
    }
}
