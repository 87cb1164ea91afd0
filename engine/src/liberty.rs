use crate::{Error, Result};
use std::collections::HashMap;

#[derive(Clone, Copy, Debug, PartialEq, Eq)]
pub enum Direction {
    Input,
    Output,
    Inout,
    Internal,
}

/// NLDM table normalized to input slew (ps) by output load (fF). A table
/// indexed by slew alone has one load column and `load` empty.
#[derive(Clone, Debug, Default, PartialEq)]
pub struct Table {
    pub slew: Vec<f64>,
    pub load: Vec<f64>,
    /// values[i][j] at slew[i], load[j]
    pub values: Vec<Vec<f64>>,
}

#[derive(Clone, Debug, Default, PartialEq)]
pub struct Arc {
    pub related_pin: String,
    pub timing_type: String,
    pub timing_sense: String,
    pub cell_rise: Option<Table>,
    pub cell_fall: Option<Table>,
    pub rise_transition: Option<Table>,
    pub fall_transition: Option<Table>,
}

#[derive(Clone, Debug, PartialEq)]
pub struct Pin {
    pub name: String,
    pub direction: Direction,
    pub capacitance: f64,
    pub rise_capacitance: Option<f64>,
    pub fall_capacitance: Option<f64>,
    pub max_capacitance: Option<f64>,
    pub max_transition: Option<f64>,
    pub clock: bool,
    /// arcs that end at this pin
    pub arcs: Vec<Arc>,
}

#[derive(Clone, Debug, PartialEq)]
pub struct Cell {
    pub name: String,
    pub area: f64,
    pub pins: Vec<Pin>,
}

#[derive(Clone, Debug, PartialEq)]
pub struct Library {
    pub name: String,
    /// unit scales to ps, fF and kohm
    pub time_scale: f64,
    pub cap_scale: f64,
    pub res_scale: f64,
    pub default_max_transition: Option<f64>,
    /// slew thresholds in percent of the swing
    pub slew_lower: f64,
    pub slew_upper: f64,
    pub cells: HashMap<String, Cell>,
}

impl Default for Library {
    fn default() -> Self {
        Library {
            name: String::new(),
            time_scale: 1.0,
            cap_scale: 1.0,
            res_scale: 1.0,
            default_max_transition: None,
            slew_lower: 10.0,
            slew_upper: 90.0,
            cells: HashMap::new(),
        }
    }
}

impl Table {
    /// Bilinear interpolation, extrapolated linearly beyond the edges.
    pub fn lookup(&self, slew: f64, load: f64) -> f64 {
        if self.values.is_empty() {
            return 0.0;
        }
        let (i0, i1, ts) = bracket(&self.slew, slew);
        if self.load.len() < 2 {
            let row0 = self.values[i0].first().copied().unwrap_or(0.0);
            let row1 = self.values[i1].first().copied().unwrap_or(0.0);
            return row0 + (row1 - row0) * ts;
        }
        let (j0, j1, tl) = bracket(&self.load, load);
        let v00 = self.values[i0][j0];
        let v01 = self.values[i0][j1];
        let v10 = self.values[i1][j0];
        let v11 = self.values[i1][j1];
        let a = v00 + (v01 - v00) * tl;
        let b = v10 + (v11 - v10) * tl;
        a + (b - a) * ts
    }
}

/// Indices of the two axis points around `x` and the fraction between them.
fn bracket(axis: &[f64], x: f64) -> (usize, usize, f64) {
    match axis.len() {
        0 => (0, 0, 0.0),
        1 => (0, 0, 0.0),
        n => {
            let mut k = 0;
            while k + 2 < n && x > axis[k + 1] {
                k += 1;
            }
            let span = axis[k + 1] - axis[k];
            let t = if span.abs() < 1e-30 { 0.0 } else { (x - axis[k]) / span };
            (k, k + 1, t)
        }
    }
}

impl Pin {
    /// Largest of the rise and fall figures, or the plain capacitance.
    pub fn cap(&self) -> f64 {
        let mut c = self.capacitance;
        if let Some(r) = self.rise_capacitance {
            c = c.max(r);
        }
        if let Some(f) = self.fall_capacitance {
            c = c.max(f);
        }
        c
    }

    pub fn arc_from(&self, related: &str) -> Option<&Arc> {
        self.arcs.iter().find(|a| {
            a.related_pin == related
                && !a.timing_type.contains("clock_tree_path")
                && !is_check(&a.timing_type)
        })
    }

    pub fn arc_of_type(&self, related: &str, timing_type: &str) -> Option<&Arc> {
        self.arcs
            .iter()
            .find(|a| a.related_pin == related && a.timing_type == timing_type)
    }
}

fn is_check(timing_type: &str) -> bool {
    timing_type.starts_with("setup")
        || timing_type.starts_with("hold")
        || timing_type.starts_with("recovery")
        || timing_type.starts_with("removal")
        || timing_type.starts_with("min_pulse")
        || timing_type.starts_with("skew")
        || timing_type.starts_with("nochange")
}

impl Cell {
    pub fn pin(&self, name: &str) -> Option<&Pin> {
        self.pins.iter().find(|p| p.name == name)
    }

    pub fn inputs(&self) -> impl Iterator<Item = &Pin> {
        self.pins.iter().filter(|p| p.direction == Direction::Input)
    }

    pub fn outputs(&self) -> impl Iterator<Item = &Pin> {
        self.pins.iter().filter(|p| p.direction == Direction::Output)
    }

    /// Input, output and arc of a single-input single-output cell.
    pub fn single_arc(&self) -> Option<(&Pin, &Pin, &Arc)> {
        let mut inputs = self.inputs();
        let input = inputs.next()?;
        if inputs.next().is_some() {
            return None;
        }
        let mut outputs = self.outputs();
        let output = outputs.next()?;
        if outputs.next().is_some() {
            return None;
        }
        let arc = output.arc_from(&input.name)?;
        Some((input, output, arc))
    }
}

impl Library {
    pub fn cell(&self, name: &str) -> Result<&Cell> {
        self.cells
            .get(name)
            .ok_or_else(|| Error::input(format!("cell {name} is not in library {}", self.name)))
    }
}

#[cfg(test)]
mod tests {
    use super::*;

    fn table() -> Table {
        Table {
            slew: vec![10.0, 20.0],
            load: vec![1.0, 3.0],
            values: vec![vec![10.0, 14.0], vec![12.0, 18.0]],
        }
    }

    #[test]
    fn bilinear_inside() {
        let t = table();
        assert!((t.lookup(15.0, 2.0) - 13.5).abs() < 1e-9);
        assert!((t.lookup(10.0, 1.0) - 10.0).abs() < 1e-9);
    }

    #[test]
    fn extrapolates_at_edges() {
        let t = table();
        assert!((t.lookup(10.0, 5.0) - 18.0).abs() < 1e-9);
        assert!((t.lookup(30.0, 1.0) - 14.0).abs() < 1e-9);
        assert!((t.lookup(0.0, 0.0) - 7.0).abs() < 1e-9);
    }
}
