use serde::{Deserialize, Serialize};

const EPS: f64 = 1e-9;

#[derive(Clone, Copy, Debug, PartialEq, Eq)]
pub enum Sense {
    Le,
    Ge,
    Eq,
}

#[derive(Clone, Debug)]
pub struct Row {
    pub coef: Vec<f64>,
    pub sense: Sense,
    pub rhs: f64,
    pub label: String,
}

/// Minimize `cost . x` subject to the rows and `0 <= x <= upper`.
#[derive(Clone, Debug, Default)]
pub struct Lp {
    pub cost: Vec<f64>,
    pub upper: Vec<Option<f64>>,
    pub rows: Vec<Row>,
}

#[derive(Clone, Debug)]
pub enum LpOutcome {
    /// `duals[i]` is the multiplier of row i, upper-bound rows after the given rows.
    Optimal {
        x: Vec<f64>,
        objective: f64,
        duals: Vec<f64>,
    },
    /// Farkas multipliers over the same rows: with every row written as `a x <= b`
    /// (a `>=` row negated) the multipliers of inequality rows are non-negative,
    /// `sum lambda_i a_i >= 0` column by column and `sum lambda_i b_i < 0`.
    Infeasible { farkas: Vec<f64>, gap: f64 },
    Unbounded,
}

impl Lp {
    pub fn new(variables: usize) -> Lp {
        Lp {
            cost: vec![0.0; variables],
            upper: vec![None; variables],
            rows: Vec::new(),
        }
    }

    pub fn variables(&self) -> usize {
        self.cost.len()
    }

    pub fn add(&mut self, coef: Vec<f64>, sense: Sense, rhs: f64, label: impl Into<String>) {
        assert_eq!(coef.len(), self.variables());
        self.rows.push(Row {
            coef,
            sense,
            rhs,
            label: label.into(),
        });
    }

    /// Rows as solved: the given rows followed by one row per upper bound.
    pub fn all_rows(&self) -> Vec<Row> {
        let n = self.variables();
        let mut rows = self.rows.clone();
        for (j, bound) in self.upper.iter().enumerate() {
            if let Some(u) = bound {
                let mut coef = vec![0.0; n];
                coef[j] = 1.0;
                rows.push(Row {
                    coef,
                    sense: Sense::Le,
                    rhs: *u,
                    label: format!("upper x{j}"),
                });
            }
        }
        rows
    }

    pub fn solve(&self) -> LpOutcome {
        Tableau::new(self).run()
    }

    /// Largest violation of a row or a bound by `x`, relative to the row's size.
    pub fn violation(&self, x: &[f64]) -> f64 {
        let mut worst: f64 = 0.0;
        for (j, &v) in x.iter().enumerate() {
            worst = worst.max(-v);
            if let Some(u) = self.upper[j] {
                worst = worst.max((v - u) / (1.0 + u.abs()));
            }
        }
        for row in &self.rows {
            let lhs: f64 = row.coef.iter().zip(x).map(|(a, b)| a * b).sum();
            let size = 1.0 + row.rhs.abs() + row.coef.iter().zip(x).map(|(a, b)| (a * b).abs()).sum::<f64>();
            let off = match row.sense {
                Sense::Le => lhs - row.rhs,
                Sense::Ge => row.rhs - lhs,
                Sense::Eq => (lhs - row.rhs).abs(),
            };
            worst = worst.max(off / size);
        }
        worst
    }
}

/// Checks a Farkas certificate against the rows it claims to refute.
pub fn certificate_holds(rows: &[Row], farkas: &[f64], variables: usize) -> bool {
    if rows.len() != farkas.len() {
        return false;
    }
    let mut combined = vec![0.0; variables];
    let mut rhs = 0.0;
    for (row, &lambda) in rows.iter().zip(farkas) {
        let sign = match row.sense {
            Sense::Le => {
                if lambda < -EPS {
                    return false;
                }
                1.0
            }
            Sense::Ge => {
                if lambda < -EPS {
                    return false;
                }
                -1.0
            }
            Sense::Eq => 1.0,
        };
        for (j, a) in row.coef.iter().enumerate() {
            combined[j] += sign * lambda * a;
        }
        rhs += sign * lambda * row.rhs;
    }
    let scale = farkas.iter().map(|v| v.abs()).fold(1.0, f64::max);
    combined.iter().all(|&c| c >= -1e-7 * scale) && rhs < -1e-9 * scale
}

// dense two-phase simplex with Bland's rule
struct Tableau {
    n: usize,
    m: usize,
    columns: usize,
    a: Vec<Vec<f64>>,
    basis: Vec<usize>,
    // row flip applied to make the right-hand side non-negative, and the
    // sign that turns a `>=` row into `<=`
    flip: Vec<f64>,
    orient: Vec<f64>,
    unit: Vec<usize>,
    artificial_start: usize,
    cost: Vec<f64>,
}

impl Tableau {
    fn new(lp: &Lp) -> Tableau {
        let rows = lp.all_rows();
        let n = lp.variables();
        let m = rows.len();
        let slacks: Vec<bool> = rows.iter().map(|r| r.sense != Sense::Eq).collect();
        let slack_count = slacks.iter().filter(|s| **s).count();
        let artificial_start = n + slack_count;
        let columns = artificial_start + m;
        let mut a = vec![vec![0.0; columns + 1]; m];
        let mut basis = vec![0; m];
        let mut flip = vec![1.0; m];
        let mut orient = vec![1.0; m];
        let mut unit = vec![0; m];
        let mut slack_column = n;
        for (i, row) in rows.iter().enumerate() {
            orient[i] = if row.sense == Sense::Ge { -1.0 } else { 1.0 };
            let rhs = orient[i] * row.rhs;
            flip[i] = if rhs < 0.0 { -1.0 } else { 1.0 };
            let s = orient[i] * flip[i];
            for (v, c) in a[i].iter_mut().zip(&row.coef) {
                *v = s * c;
            }
            a[i][columns] = flip[i] * rhs;
            let artificial = artificial_start + i;
            a[i][artificial] = 1.0;
            if slacks[i] {
                a[i][slack_column] = flip[i];
                if flip[i] > 0.0 {
                    basis[i] = slack_column;
                    unit[i] = slack_column;
                } else {
                    basis[i] = artificial;
                    unit[i] = artificial;
                }
                slack_column += 1;
            } else {
                basis[i] = artificial;
                unit[i] = artificial;
            }
        }
        let mut cost = vec![0.0; columns];
        cost[..n].copy_from_slice(&lp.cost);
        Tableau {
            n,
            m,
            columns,
            a,
            basis,
            flip,
            orient,
            unit,
            artificial_start,
            cost,
        }
    }

    fn pivot(&mut self, row: usize, column: usize) {
        let p = self.a[row][column];
        for v in self.a[row].iter_mut() {
            *v /= p;
        }
        let pivot_row = self.a[row].clone();
        for i in 0..self.m {
            if i != row {
                let f = self.a[i][column];
                if f.abs() > 0.0 {
                    for (v, pv) in self.a[i].iter_mut().zip(&pivot_row) {
                        *v -= f * pv;
                    }
                    self.a[i][column] = 0.0;
                    let rhs = &mut self.a[i][self.columns];
                    if *rhs < 0.0 && *rhs > -1e-9 {
                        *rhs = 0.0;
                    }
                }
            }
        }
        self.a[row][column] = 1.0;
        self.basis[row] = column;
    }

    fn reduced(&self, cost: &[f64]) -> (Vec<f64>, Vec<f64>) {
        let mut y = vec![0.0; self.m];
        // y from the unit columns: cost_unit - reduced_unit = y_i
        let mut d = cost.to_vec();
        for i in 0..self.m {
            let cb = cost[self.basis[i]];
            if cb != 0.0 {
                for (dj, aij) in d.iter_mut().zip(&self.a[i][..self.columns]) {
                    *dj -= cb * aij;
                }
            }
        }
        for i in 0..self.m {
            y[i] = cost[self.unit[i]] - d[self.unit[i]];
        }
        (d, y)
    }

    // returns false when unbounded
    fn optimize(&mut self, cost: &[f64], allowed: usize) -> bool {
        // reduced costs carry rounding noise in proportion to the costs, so
        // a column enters only when it gains clearly more than that noise
        let scale = cost.iter().fold(1.0f64, |m, c| m.max(c.abs()));
        let enter = 1e-9 * scale;
        // with no negative cost the program cannot be unbounded, so a column
        // without a positive entry is rounding noise and is passed over
        let bounded = cost.iter().all(|&c| c >= 0.0);
        let mut passed: Vec<bool> = vec![false; allowed];
        let mut in_basis = vec![false; self.columns];
        for &b in &self.basis {
            in_basis[b] = true;
        }
        // the steepest column enters until progress stalls, then Bland's rule
        // takes over so that a degenerate vertex cannot cycle
        let mut stalled = 0;
        let mut last_objective = f64::INFINITY;
        for _ in 0..20_000 {
            let (d, _) = self.reduced(cost);
            let candidates = (0..allowed).filter(|&j| d[j] < -enter && !passed[j] && !in_basis[j]);
            let entering = if stalled < 50 {
                candidates.min_by(|&a, &b| d[a].partial_cmp(&d[b]).unwrap())
            } else {
                candidates.min()
            };
            let Some(column) = entering else {
                return true;
            };
            // a pivot on a tiny entry ruins the tableau, so entries below a
            // share of the column's largest are not pivots, and of the rows
            // that tie on the ratio the largest entry wins
            let largest = (0..self.m).map(|i| self.a[i][column].abs()).fold(0.0, f64::max);
            let tiny = (1e-9f64).max(1e-7 * largest);
            let mut best: Option<(f64, usize, f64)> = None;
            for i in 0..self.m {
                let aij = self.a[i][column];
                if aij > tiny {
                    let ratio = self.a[i][self.columns].max(0.0) / aij;
                    let better = match best {
                        None => true,
                        Some((r, _, size)) => ratio < r - 1e-9 || (ratio <= r + 1e-9 && aij > size),
                    };
                    if better {
                        best = Some((ratio, i, aij));
                    }
                }
            }
            let objective: f64 = (0..self.m).map(|i| cost[self.basis[i]] * self.a[i][self.columns]).sum();
            if objective < last_objective - 1e-9 * scale {
                stalled = 0;
                last_objective = objective;
            } else {
                stalled += 1;
            }
            match best {
                None if bounded => passed[column] = true,
                None => return false,
                Some((_, row, _)) => {
                    in_basis[self.basis[row]] = false;
                    in_basis[column] = true;
                    self.pivot(row, column);
                    passed.iter_mut().for_each(|p| *p = false);
                }
            }
        }
        true
    }

    fn run(mut self) -> LpOutcome {
        // phase 1 over the artificials of rows that needed one
        let mut phase1 = vec![0.0; self.columns];
        for i in 0..self.m {
            if self.unit[i] >= self.artificial_start {
                phase1[self.unit[i]] = 1.0;
            }
        }
        let columns = self.columns;
        self.optimize(&phase1, columns);
        let infeasibility: f64 = (0..self.m)
            .filter(|&i| phase1[self.basis[i]] > 0.0)
            .map(|i| self.a[i][self.columns])
            .sum();
        if infeasibility > 1e-7 {
            let (_, y) = self.reduced(&phase1);
            let farkas = (0..self.m).map(|i| -y[i] * self.flip[i]).collect();
            return LpOutcome::Infeasible {
                farkas,
                gap: infeasibility,
            };
        }

        // drive remaining artificials out of the basis where possible
        for i in 0..self.m {
            if self.basis[i] >= self.artificial_start {
                if let Some(j) = (0..self.artificial_start).find(|&j| self.a[i][j].abs() > EPS) {
                    self.pivot(i, j);
                }
            }
        }

        let cost = self.cost.clone();
        let allowed = self.artificial_start;
        if !self.optimize(&cost, allowed) {
            return LpOutcome::Unbounded;
        }
        let mut x = vec![0.0; self.n];
        for i in 0..self.m {
            if self.basis[i] < self.n {
                x[self.basis[i]] = self.a[i][self.columns];
            }
        }
        let objective = x.iter().zip(&cost).map(|(a, b)| a * b).sum();
        let (_, y) = self.reduced(&cost);
        let duals = (0..self.m)
            .map(|i| y[i] * self.flip[i] * self.orient[i])
            .collect();
        LpOutcome::Optimal {
            x,
            objective,
            duals,
        }
    }
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
#[serde(tag = "kind", rename_all = "snake_case")]
pub enum Knob {
    /// one size step of the buffer driving `node`, positive when it slows the branch
    Resize { node: usize, from: String, to: String },
    /// dummy load at the input of `node`, in fF
    Load { node: usize },
    /// extra wire on the edge above `node`, in um
    Wire { node: usize, layer: String, width_um: f64 },
}

#[derive(Clone, Debug)]
pub struct Element {
    pub knob: Knob,
    /// delay added per unit in each scenario, ps
    pub effect: Vec<f64>,
    /// capacitance added per unit, fF (negative for a step down)
    pub cap_ff: f64,
    pub max_units: f64,
    /// resize steps are whole
    pub integral: bool,
}

/// One child of a merge, or one whole path when the program is checked
/// against the targets.
#[derive(Clone, Debug, Default)]
pub struct Side {
    pub name: String,
    /// delay interval to the sinks below in each scenario, latency included
    pub window: Vec<Option<(f64, f64)>>,
    pub elements: Vec<Element>,
}

#[derive(Clone, Debug, Default)]
pub struct Program {
    pub scenarios: Vec<String>,
    /// (slow, fast) scenario index of each mode, for the certificate's ratios
    pub pairs: Vec<(usize, usize)>,
    /// allowed spread in each scenario, ps
    pub bound: Vec<f64>,
    /// arrival window of every sink in each scenario, when targets count
    pub targets: Option<Vec<Option<(f64, f64)>>>,
    pub sides: Vec<Side>,
    /// objective weight of slow-corner delay against capacitance, fF per ps
    pub delay_weight: f64,
}

#[derive(Clone, Debug, Default, Serialize, Deserialize)]
pub struct Padding {
    /// units of each element of each side
    pub units: Vec<Vec<f64>>,
    /// delay added to each side in each scenario
    pub shift: Vec<Vec<f64>>,
    pub added_cap_ff: f64,
}

#[derive(Clone, Debug, Serialize, Deserialize)]
pub struct Multiplier {
    pub row: String,
    pub value: f64,
}

#[derive(Clone, Debug, Serialize, Deserialize)]
pub struct Certificate {
    /// non-zero Farkas multipliers, each with its row
    pub multipliers: Vec<Multiplier>,
    /// slow over fast shift that the program asks for in each mode
    pub required_ratio: Vec<Option<f64>>,
    /// range of slow over fast ratios of the elements on offer
    pub achievable_ratio: Option<(f64, f64)>,
    /// shortfall of the first phase, ps
    pub gap_ps: f64,
    /// every other choice of whole size steps, each refuted on its own
    #[serde(default, skip_serializing_if = "Vec::is_empty")]
    pub cases: Vec<StepCase>,
}

/// One choice of whole size steps and the multipliers that refute the
/// program with those steps taken and the continuous elements free.
#[derive(Clone, Debug, Serialize, Deserialize)]
pub struct StepCase {
    pub steps: Vec<String>,
    pub multipliers: Vec<Multiplier>,
    pub gap_ps: f64,
}

impl Certificate {
    /// Names the bound rows (`upper x3`) and the steps (`x3`) of element j.
    pub fn rename(&mut self, bound_of: impl Fn(usize) -> String, step_of: impl Fn(usize) -> String) {
        let bound = |row: &mut String| {
            if let Some(j) = row.strip_prefix("upper x").and_then(|j| j.parse::<usize>().ok()) {
                *row = bound_of(j);
            }
        };
        self.multipliers.iter_mut().for_each(|m| bound(&mut m.row));
        for case in &mut self.cases {
            case.multipliers.iter_mut().for_each(|m| bound(&mut m.row));
            for step in &mut case.steps {
                if let Some(j) = step.strip_prefix('x').and_then(|j| j.parse::<usize>().ok()) {
                    *step = step_of(j);
                }
            }
        }
    }
}

#[derive(Clone, Debug)]
pub enum Outcome {
    Solved(Padding),
    Infeasible(Certificate),
}

impl Program {
    fn offsets(&self) -> Vec<usize> {
        let mut offsets = Vec::with_capacity(self.sides.len() + 1);
        let mut total = 0;
        for side in &self.sides {
            offsets.push(total);
            total += side.elements.len();
        }
        offsets.push(total);
        offsets
    }

    fn shift_row(&self, offsets: &[usize], side: usize, scenario: usize, sign: f64, coef: &mut [f64]) {
        for (k, element) in self.sides[side].elements.iter().enumerate() {
            coef[offsets[side] + k] += sign * element.effect[scenario];
        }
    }

    pub fn lp(&self) -> Lp {
        let offsets = self.offsets();
        let n = *offsets.last().unwrap();
        let mut lp = Lp::new(n);
        let slow: Vec<bool> = (0..self.scenarios.len())
            .map(|s| self.pairs.iter().any(|p| p.0 == s))
            .collect();
        for (p, side) in self.sides.iter().enumerate() {
            for (k, element) in side.elements.iter().enumerate() {
                let j = offsets[p] + k;
                let slow_delay: f64 = (0..self.scenarios.len())
                    .filter(|&s| slow[s])
                    .map(|s| element.effect[s])
                    .fold(0.0, f64::max);
                // a step down saves capacitance but is not free: it slows the
                // subtree and eats slew margin, so it is charged like added load
                lp.cost[j] = element.cap_ff.abs().max(0.01) + self.delay_weight * slow_delay.abs();
                lp.upper[j] = Some(element.max_units);
            }
        }

        for (s, scenario) in self.scenarios.iter().enumerate() {
            let bound = self.bound[s];
            for (p, a) in self.sides.iter().enumerate() {
                let Some((a_min, a_max)) = a.window[s] else {
                    continue;
                };
                if a_max - a_min > bound + EPS {
                    lp.add(
                        vec![0.0; n],
                        Sense::Le,
                        bound - (a_max - a_min),
                        format!("{scenario}: spread of {} {:.2} <= {bound:.2}", a.name, a_max - a_min),
                    );
                }
                for (q, b) in self.sides.iter().enumerate() {
                    if p == q {
                        continue;
                    }
                    let Some((b_min, _)) = b.window[s] else {
                        continue;
                    };
                    let mut coef = vec![0.0; n];
                    self.shift_row(&offsets, p, s, 1.0, &mut coef);
                    self.shift_row(&offsets, q, s, -1.0, &mut coef);
                    lp.add(
                        coef,
                        Sense::Le,
                        bound - a_max + b_min,
                        format!("{scenario}: {}.late - {}.early <= {bound:.2}", a.name, b.name),
                    );
                }
                if let Some(Some((low, high))) = self.targets.as_ref().map(|t| t[s]) {
                    let mut coef = vec![0.0; n];
                    self.shift_row(&offsets, p, s, 1.0, &mut coef);
                    lp.add(
                        coef.clone(),
                        Sense::Ge,
                        low - a_min,
                        format!("{scenario}: {}.early >= {low:.2}", a.name),
                    );
                    lp.add(
                        coef,
                        Sense::Le,
                        high - a_max,
                        format!("{scenario}: {}.late <= {high:.2}", a.name),
                    );
                }
            }
        }
        lp
    }

    pub fn solve(&self) -> Outcome {
        let lp = self.lp();
        match lp.solve() {
            LpOutcome::Optimal { x, .. } => Outcome::Solved(self.padding(&x)),
            LpOutcome::Infeasible { farkas, gap } => Outcome::Infeasible(self.certificate(&lp, &farkas, gap)),
            LpOutcome::Unbounded => unreachable!("every element has an upper bound"),
        }
    }

    /// Solves, then fixes resize steps to whole numbers and solves again for the
    /// continuous elements.
    pub fn solve_whole(&self) -> Outcome {
        let first = self.solve();
        let Outcome::Solved(padding) = &first else {
            return first;
        };
        let fractional = self.sides.iter().enumerate().any(|(p, side)| {
            side.elements
                .iter()
                .enumerate()
                .any(|(k, e)| e.integral && (padding.units[p][k] - padding.units[p][k].round()).abs() > 1e-6)
        });
        if !fractional {
            return first;
        }
        let roundings: [fn(f64) -> f64; 3] = [f64::round, f64::floor, f64::ceil];
        for rounding in roundings {
            let mut fixed = self.clone();
            for (p, side) in fixed.sides.iter_mut().enumerate() {
                for (k, e) in side.elements.iter_mut().enumerate() {
                    if e.integral {
                        let units = rounding(padding.units[p][k] - 1e-9).clamp(0.0, e.max_units);
                        e.max_units = units;
                    }
                }
            }
            let mut lp = fixed.lp();
            let offsets = fixed.offsets();
            for (p, side) in fixed.sides.iter().enumerate() {
                for (k, e) in side.elements.iter().enumerate() {
                    if e.integral {
                        let mut coef = vec![0.0; lp.variables()];
                        coef[offsets[p] + k] = 1.0;
                        lp.add(coef, Sense::Ge, e.max_units, "whole step");
                    }
                }
            }
            if let LpOutcome::Optimal { x, .. } = lp.solve() {
                return Outcome::Solved(fixed.padding(&x));
            }
        }
        first
    }

    fn padding(&self, x: &[f64]) -> Padding {
        let offsets = self.offsets();
        let mut units = Vec::new();
        let mut shift = Vec::new();
        let mut added = 0.0;
        for (p, side) in self.sides.iter().enumerate() {
            let u: Vec<f64> = (0..side.elements.len())
                .map(|k| {
                    let v = x[offsets[p] + k];
                    if v.abs() < 1e-9 {
                        0.0
                    } else {
                        v
                    }
                })
                .collect();
            let s = (0..self.scenarios.len())
                .map(|s| side.elements.iter().zip(&u).map(|(e, v)| e.effect[s] * v).sum())
                .collect();
            added += side.elements.iter().zip(&u).map(|(e, v)| e.cap_ff * v).sum::<f64>();
            units.push(u);
            shift.push(s);
        }
        Padding {
            units,
            shift,
            added_cap_ff: added,
        }
    }

    fn certificate(&self, lp: &Lp, farkas: &[f64], gap: f64) -> Certificate {
        let rows = lp.all_rows();
        let multipliers = rows
            .iter()
            .zip(farkas)
            .filter(|(_, v)| v.abs() > 1e-9)
            .map(|(r, v)| Multiplier {
                row: r.label.clone(),
                value: *v,
            })
            .collect();
        let (required_ratio, achievable_ratio) = self.ratios();
        Certificate {
            multipliers,
            required_ratio,
            achievable_ratio,
            gap_ps: gap,
            cases: Vec::new(),
        }
    }

    /// Slow over fast shift asked for in each mode, and the range the
    /// elements offer.
    fn ratios(&self) -> (Vec<Option<f64>>, Option<(f64, f64)>) {
        let centre = |w: Option<(f64, f64)>| w.map(|(a, b)| 0.5 * (a + b));
        let required_ratio = self
            .pairs
            .iter()
            .map(|&(slow, fast)| {
                let need = |s: usize| -> Option<f64> {
                    if let Some(Some((low, high))) = self.targets.as_ref().map(|t| t[s]) {
                        let c = centre(self.sides.first()?.window[s])?;
                        Some(0.5 * (low + high) - c)
                    } else if self.sides.len() >= 2 {
                        Some(centre(self.sides[1].window[s])? - centre(self.sides[0].window[s])?)
                    } else {
                        None
                    }
                };
                let (a, b) = (need(slow)?, need(fast)?);
                if b.abs() < 1e-9 {
                    None
                } else {
                    Some(a / b)
                }
            })
            .collect();

        let mut low = f64::INFINITY;
        let mut high = f64::NEG_INFINITY;
        for side in &self.sides {
            for e in &side.elements {
                for &(slow, fast) in &self.pairs {
                    if e.effect[fast].abs() > 1e-9 && e.max_units > 0.0 {
                        let r = e.effect[slow] / e.effect[fast];
                        low = low.min(r);
                        high = high.max(r);
                    }
                }
            }
        }
        (required_ratio, if low.is_finite() { Some((low, high)) } else { None })
    }

    /// Solves with every integral element either left out or taken at one
    /// whole step, and at most one step on any node, because a buffer has one
    /// master. The plain program would split a size between two masters and
    /// call that a solution. With the steps taken, the continuous elements are
    /// solved as before. There is no solution only when every choice has none:
    /// the certificate is then the choice without steps, and every other
    /// choice follows in `cases` with its own multipliers. More than `most`
    /// choices are not tried, and their count is returned instead.
    pub fn solve_steps(&self, most: usize) -> Result<Outcome, usize> {
        // steps as (side, element), grouped by the node they resize
        type Group = (Option<usize>, Vec<(usize, usize)>);
        let mut groups: Vec<Group> = Vec::new();
        for (p, side) in self.sides.iter().enumerate() {
            for (k, e) in side.elements.iter().enumerate() {
                if !e.integral || e.max_units < 1.0 {
                    continue;
                }
                let node = match &e.knob {
                    Knob::Resize { node, .. } => Some(*node),
                    _ => None,
                };
                match groups.iter_mut().find(|g| g.0.is_some() && g.0 == node) {
                    Some(g) => g.1.push((p, k)),
                    None => groups.push((node, vec![(p, k)])),
                }
            }
        }
        let mut count: usize = 1;
        for g in &groups {
            count = count.saturating_mul(g.1.len() + 1);
        }
        if count > most {
            return Err(count);
        }

        let offsets = self.offsets();
        let mut refuted: Vec<(Vec<(usize, usize)>, Certificate)> = Vec::new();
        for index in 0..count {
            // one digit per group, 0 for no step
            let mut taken = Vec::new();
            let mut rest = index;
            for g in &groups {
                let digit = rest % (g.1.len() + 1);
                rest /= g.1.len() + 1;
                if digit > 0 {
                    taken.push(g.1[digit - 1]);
                }
            }
            let mut fixed = self.clone();
            let mut kept: Vec<usize> = Vec::new();
            for (p, side) in fixed.sides.iter_mut().enumerate() {
                for &(q, k) in taken.iter().filter(|(q, _)| *q == p) {
                    let effect = &self.sides[q].elements[k].effect;
                    for (w, e) in side.window.iter_mut().zip(effect) {
                        if let Some((low, high)) = w {
                            *low += e;
                            *high += e;
                        }
                    }
                }
                let mut elements = Vec::new();
                for (k, e) in self.sides[p].elements.iter().enumerate() {
                    if !e.integral {
                        kept.push(offsets[p] + k);
                        elements.push(e.clone());
                    }
                }
                side.elements = elements;
            }
            match fixed.solve() {
                Outcome::Solved(found) => {
                    let mut units: Vec<Vec<f64>> = self.sides.iter().map(|s| vec![0.0; s.elements.len()]).collect();
                    let mut j = 0;
                    for (p, side) in self.sides.iter().enumerate() {
                        for (k, e) in side.elements.iter().enumerate() {
                            if !e.integral {
                                units[p][k] = found.units[p][j];
                                j += 1;
                            } else if taken.contains(&(p, k)) {
                                units[p][k] = 1.0;
                            }
                        }
                        j = 0;
                    }
                    let x: Vec<f64> = units.concat();
                    return Ok(Outcome::Solved(self.padding(&x)));
                }
                Outcome::Infeasible(mut c) => {
                    for m in &mut c.multipliers {
                        if let Some(j) = m.row.strip_prefix("upper x").and_then(|j| j.parse::<usize>().ok()) {
                            m.row = format!("upper x{}", kept[j]);
                        }
                    }
                    refuted.push((taken, c));
                }
            }
        }

        let mut cases = refuted.into_iter();
        let (_, first) = cases.next().expect("the choice without steps is always tried");
        let (required_ratio, achievable_ratio) = self.ratios();
        Ok(Outcome::Infeasible(Certificate {
            multipliers: first.multipliers,
            required_ratio,
            achievable_ratio,
            gap_ps: first.gap_ps,
            cases: cases
                .map(|(taken, c)| StepCase {
                    steps: taken.iter().map(|&(p, k)| format!("x{}", offsets[p] + k)).collect(),
                    multipliers: c.multipliers,
                    gap_ps: c.gap_ps,
                })
                .collect(),
        }))
    }
}

#[cfg(test)]
mod tests {
    use super::*;

    fn lp_result(lp: &Lp) -> (Vec<f64>, f64) {
        match lp.solve() {
            LpOutcome::Optimal { x, objective, .. } => (x, objective),
            other => panic!("expected optimum, got {other:?}"),
        }
    }

    #[test]
    fn simplex_small_optimum_and_duals() {
        // min -x - y, x + 2y <= 4, 3x + y <= 6
        let mut lp = Lp::new(2);
        lp.cost = vec![-1.0, -1.0];
        lp.add(vec![1.0, 2.0], Sense::Le, 4.0, "a");
        lp.add(vec![3.0, 1.0], Sense::Le, 6.0, "b");
        let (x, objective) = lp_result(&lp);
        assert!((x[0] - 1.6).abs() < 1e-9 && (x[1] - 1.2).abs() < 1e-9);
        assert!((objective + 2.8).abs() < 1e-9);
        if let LpOutcome::Optimal { duals, .. } = lp.solve() {
            // strong duality: b . y equals the optimum
            let dual_objective = 4.0 * duals[0] + 6.0 * duals[1];
            assert!((dual_objective - objective).abs() < 1e-9);
            assert!(duals.iter().all(|d| *d <= 1e-12));
        }
    }

    #[test]
    fn simplex_greater_equal_and_equality_rows() {
        // min 2x + 3y, x + y >= 3, x - y = 1, x <= 5
        let mut lp = Lp::new(2);
        lp.cost = vec![2.0, 3.0];
        lp.upper[0] = Some(5.0);
        lp.add(vec![1.0, 1.0], Sense::Ge, 3.0, "sum");
        lp.add(vec![1.0, -1.0], Sense::Eq, 1.0, "diff");
        let (x, objective) = lp_result(&lp);
        assert!((x[0] - 2.0).abs() < 1e-9 && (x[1] - 1.0).abs() < 1e-9);
        assert!((objective - 7.0).abs() < 1e-9);
    }

    #[test]
    fn simplex_infeasible_gives_checked_farkas() {
        // x + y <= 1 and x + y >= 3
        let mut lp = Lp::new(2);
        lp.add(vec![1.0, 1.0], Sense::Le, 1.0, "low");
        lp.add(vec![1.0, 1.0], Sense::Ge, 3.0, "high");
        match lp.solve() {
            LpOutcome::Infeasible { farkas, gap } => {
                assert!(gap > 1.0);
                assert!(certificate_holds(&lp.all_rows(), &farkas, 2));
            }
            other => panic!("expected infeasible, got {other:?}"),
        }
    }

    #[test]
    fn wrong_certificate_is_rejected() {
        let mut lp = Lp::new(1);
        lp.add(vec![1.0], Sense::Le, 1.0, "a");
        assert!(!certificate_holds(&lp.all_rows(), &[1.0], 1));
        assert!(!certificate_holds(&lp.all_rows(), &[-1.0], 1));
    }

    const SCENARIOS: [&str; 2] = ["func/slow", "func/fast"];

    // ratios near ASAP7: wire with its driver 1.35, intrinsic 1.8, load slope 2.4
    fn elements(node: usize) -> Vec<Element> {
        vec![
            Element {
                knob: Knob::Wire {
                    node,
                    layer: "M6".into(),
                    width_um: 0.032,
                },
                effect: vec![0.135, 0.1],
                cap_ff: 0.2,
                max_units: 400.0,
                integral: false,
            },
            Element {
                knob: Knob::Load { node },
                effect: vec![2.4, 1.0],
                cap_ff: 1.0,
                max_units: 40.0,
                integral: false,
            },
            Element {
                knob: Knob::Resize {
                    node,
                    from: "BUFx12f_ASAP7_75t_R".into(),
                    to: "BUFx10_ASAP7_75t_R".into(),
                },
                effect: vec![9.0, 5.0],
                cap_ff: -0.3,
                max_units: 1.0,
                integral: true,
            },
        ]
    }

    fn side(name: &str, slow: f64, fast: f64, elements: Vec<Element>) -> Side {
        Side {
            name: name.into(),
            window: vec![Some((slow, slow)), Some((fast, fast))],
            elements,
        }
    }

    fn merge(a: Side, b: Side, bound: f64) -> Program {
        Program {
            scenarios: SCENARIOS.iter().map(|s| s.to_string()).collect(),
            pairs: vec![(0, 1)],
            bound: vec![bound, bound],
            targets: None,
            sides: vec![a, b],
            delay_weight: 0.0,
        }
    }

    fn check_spread(program: &Program, padding: &Padding) {
        for s in 0..2 {
            let arrivals: Vec<f64> = program
                .sides
                .iter()
                .zip(&padding.shift)
                .map(|(side, shift)| side.window[s].unwrap().0 + shift[s])
                .collect();
            let spread = arrivals.iter().cloned().fold(f64::NEG_INFINITY, f64::max)
                - arrivals.iter().cloned().fold(f64::INFINITY, f64::min);
            assert!(spread <= program.bound[s] + 1e-6, "spread {spread} in {}", program.scenarios[s]);
        }
    }

    #[test]
    fn tile_late_at_slow_early_at_fast_needs_both_sides() {
        // tile 15 ps later than the dmux at SS and 13 ps earlier at FF
        let tile = side("tile", 215.0, 87.0, elements(1));
        let dmux = side("dmux", 200.0, 100.0, elements(2));
        let program = merge(tile.clone(), dmux.clone(), 9.0);
        let Outcome::Solved(padding) = program.solve_whole() else {
            panic!("two-sided padding must solve the merge");
        };
        check_spread(&program, &padding);
        assert!(padding.shift[0].iter().any(|v| *v > 1e-6));
        assert!(padding.shift[1].iter().any(|v| *v > 1e-6));

        // padding either side alone cannot reach it
        for alone in [0, 1] {
            let mut one = program.clone();
            one.sides[1 - alone].elements.clear();
            assert!(matches!(one.solve(), Outcome::Infeasible(_)));
        }
    }

    #[test]
    fn refinement_error_opposite_at_the_corners_needs_both_sides() {
        // measured +8 ps at SS and -5 ps at FF against the other branch
        let late = side("late", 108.0, 45.0, elements(1));
        let other = side("other", 100.0, 50.0, elements(2));
        let program = merge(late, other, 2.0);
        let Outcome::Solved(padding) = program.solve() else {
            panic!("refinement error must be fixable from both sides");
        };
        check_spread(&program, &padding);
        let mut one = program.clone();
        one.sides[1].elements.clear();
        assert!(matches!(one.solve(), Outcome::Infeasible(_)));
    }

    #[test]
    fn aligned_children_need_no_padding() {
        let program = merge(
            side("a", 100.0, 50.0, elements(1)),
            side("b", 104.0, 52.0, elements(2)),
            9.0,
        );
        let Outcome::Solved(padding) = program.solve() else {
            panic!("aligned children");
        };
        assert!(padding.added_cap_ff.abs() < 1e-9);
    }

    // one buffer with a step either way and a little wire: both steps at
    // once would give +0/+4 ps, which no single master gives
    fn split_size(slow_target: f64, fast_target: f64) -> Program {
        let resize = |to: &str, slow: f64, fast: f64| Element {
            knob: Knob::Resize {
                node: 1,
                from: "BUFx4_ASAP7_75t_R".into(),
                to: to.into(),
            },
            effect: vec![slow, fast],
            cap_ff: 0.3,
            max_units: 1.0,
            integral: true,
        };
        let wire = Element {
            knob: Knob::Wire {
                node: 1,
                layer: "M6".into(),
                width_um: 0.032,
            },
            effect: vec![0.135, 0.1],
            cap_ff: 0.2,
            max_units: 10.0,
            integral: false,
        };
        let mut program = merge(
            side("port", 200.0, 90.0, vec![wire, resize("BUFx2_ASAP7_75t_R", 20.0, 10.0), resize("BUFx8_ASAP7_75t_R", -20.0, -6.0)]),
            Side::default(),
            2.0,
        );
        program.sides.pop();
        program.targets = Some(vec![Some((slow_target - 1.0, slow_target + 1.0)), Some((fast_target - 1.0, fast_target + 1.0))]);
        program
    }

    fn farkas_of(lp: &Lp, multipliers: &[Multiplier]) -> Vec<f64> {
        lp.all_rows()
            .iter()
            .map(|r| multipliers.iter().find(|m| m.row == r.label).map_or(0.0, |m| m.value))
            .collect()
    }

    #[test]
    fn a_size_split_between_two_masters_is_no_solution() {
        let program = split_size(200.0, 95.0);
        assert!(matches!(program.solve(), Outcome::Solved(_)), "the relaxation takes both steps");
        let Ok(Outcome::Infeasible(certificate)) = program.solve_steps(100) else {
            panic!("no whole step reaches +0/+5 ps");
        };
        assert_eq!(certificate.cases.len(), 2);

        // each choice of steps is refuted by its own multipliers
        let wire_only = |shift: (f64, f64)| {
            let mut fixed = program.clone();
            let side = &mut fixed.sides[0];
            side.window = vec![Some((200.0 + shift.0, 200.0 + shift.0)), Some((90.0 + shift.1, 90.0 + shift.1))];
            side.elements.truncate(1);
            fixed.lp()
        };
        let none = wire_only((0.0, 0.0));
        assert!(certificate_holds(&none.all_rows(), &farkas_of(&none, &certificate.multipliers), 1));
        for case in &certificate.cases {
            let shift = match case.steps.as_slice() {
                [step] if step == "x1" => (20.0, 10.0),
                [step] if step == "x2" => (-20.0, -6.0),
                other => panic!("unexpected steps {other:?}"),
            };
            let lp = wire_only(shift);
            assert!(certificate_holds(&lp.all_rows(), &farkas_of(&lp, &case.multipliers), 1), "{:?}", case.steps);
        }

        // a target one whole step away is reached with that step alone
        let Ok(Outcome::Solved(padding)) = split_size(220.0, 100.0).solve_steps(100) else {
            panic!("the step down reaches +20/+10 ps");
        };
        assert_eq!(padding.units[0][1..], [1.0, 0.0]);
        assert_eq!(split_size(220.0, 100.0).solve_steps(2).err(), Some(3));
    }

    #[test]
    fn path_outside_the_element_ratios_is_proved_unreachable() {
        // the port needs +30 ps at SS and only +5 ps at FF, a ratio of 6
        let mut program = merge(side("port", 200.0, 90.0, elements(1)), Side::default(), 2.0);
        program.sides.pop();
        program.targets = Some(vec![Some((229.0, 231.0)), Some((94.0, 96.0))]);
        let Outcome::Infeasible(certificate) = program.solve() else {
            panic!("a ratio of 6 is out of reach");
        };
        let lp = program.lp();
        let farkas: Vec<f64> = lp
            .all_rows()
            .iter()
            .map(|r| {
                certificate
                    .multipliers
                    .iter()
                    .find(|m| m.row == r.label)
                    .map_or(0.0, |m| m.value)
            })
            .collect();
        assert!(certificate_holds(&lp.all_rows(), &farkas, lp.variables()));
        let required = certificate.required_ratio[0].unwrap();
        assert!((required - 6.0).abs() < 1e-9);
        let (low, high) = certificate.achievable_ratio.unwrap();
        assert!((low - 1.35).abs() < 1e-9 && (high - 2.4).abs() < 1e-9);
        assert!(required > high);
    }
}
