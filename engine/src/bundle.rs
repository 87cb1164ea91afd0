use crate::def::Def;
use crate::geom::{Orient, Point, Rect};
use crate::grid::{Grid, Sites};
use crate::json::{
    ClockNetwork, LatencyTable, Manifest, RcCorner, Role, SinkKind, View,
};
use crate::lef::Lef;
use crate::liberty::Library;
use crate::sdc::Sdc;
use crate::{Error, Result};
use std::path::PathBuf;

/// One sign-off corner with its Liberty and RC.
#[derive(Clone, Debug)]
pub struct Corner {
    pub name: String,
    pub role: Role,
    pub derate_early: f64,
    pub derate_late: f64,
    pub max_transition_ps: f64,
    pub max_capacitance_ff: f64,
    pub library: Library,
    pub rc: RcCorner,
}

impl Corner {
    pub fn derate(&self, view: View) -> f64 {
        match view {
            View::Early => self.derate_early,
            View::Late => self.derate_late,
        }
    }
}

/// The corner of the register clock-slew check.
#[derive(Clone, Debug)]
pub struct Typical {
    pub name: String,
    pub max_register_slew_ps: f64,
    pub library: Library,
    pub rc: Option<RcCorner>,
}

#[derive(Clone, Debug)]
pub struct Mode {
    pub name: String,
    pub sdc: Sdc,
}

/// A mode and a corner, as indices into `Bundle::modes` and `Bundle::corners`.
#[derive(Clone, Copy, Debug, PartialEq, Eq, Hash, PartialOrd, Ord)]
pub struct Scenario {
    pub mode: usize,
    pub corner: usize,
}

/// Internal latency of one partition clock port, per corner index.
#[derive(Clone, Debug, PartialEq)]
pub struct PortLatency {
    pub master: String,
    pub port: String,
    pub corners: Vec<LatencyTable>,
}

impl PortLatency {
    /// Mean latency at a port slew. A slew outside the table is an error.
    pub fn mean(&self, corner: usize, view: View, slew_ps: f64) -> Result<f64> {
        let t = &self.corners[corner];
        let values = match view {
            View::Late => &t.late.mean,
            View::Early => &t.early.mean,
        };
        interpolate(&t.slew_ps, values, slew_ps).ok_or_else(|| {
            Error::input(format!(
                "{}/{}: port slew {:.1} ps is outside its latency table ({}..{} ps)",
                self.master,
                self.port,
                slew_ps,
                t.slew_ps.first().copied().unwrap_or(0.0),
                t.slew_ps.last().copied().unwrap_or(0.0)
            ))
        })
    }

    pub fn slew_range(&self, corner: usize) -> (f64, f64) {
        let t = &self.corners[corner].slew_ps;
        (t.first().copied().unwrap_or(0.0), t.last().copied().unwrap_or(0.0))
    }

    pub fn pin_cap_ff(&self, corner: usize) -> f64 {
        self.corners[corner].pin_cap_ff
    }
}

/// Piecewise-linear lookup inside the axis; None outside it.
pub fn interpolate(axis: &[f64], values: &[f64], x: f64) -> Option<f64> {
    if axis.is_empty() || axis.len() != values.len() {
        return None;
    }
    let eps = 1e-9;
    if x < axis[0] - eps || x > axis[axis.len() - 1] + eps {
        return None;
    }
    if axis.len() == 1 {
        return Some(values[0]);
    }
    let mut k = 0;
    while k + 2 < axis.len() && x > axis[k + 1] {
        k += 1;
    }
    let t = (x - axis[k]) / (axis[k + 1] - axis[k]);
    Some(values[k] + (values[k + 1] - values[k]) * t)
}

/// A pin the trunk must reach.
#[derive(Clone, Debug, PartialEq)]
pub struct Sink {
    pub kind: SinkKind,
    pub inst: String,
    pub pin: String,
    pub master: String,
    pub location: Point,
    /// active in mode i
    pub modes: Vec<bool>,
    /// pin capacitance per corner index
    pub pin_cap_ff: Vec<f64>,
    /// partition ports only
    pub latency: Option<PortLatency>,
}

impl Sink {
    pub fn name(&self) -> String {
        format!("{}/{}", self.inst, self.pin)
    }

    pub fn active(&self, mode: usize) -> bool {
        self.modes.get(mode).copied().unwrap_or(false)
    }
}

/// A placed partition with its pins and obstructions on the die.
#[derive(Clone, Debug, PartialEq)]
pub struct Partition {
    pub inst: String,
    pub master: String,
    pub origin: Point,
    pub orient: Orient,
    pub outline: Rect,
    /// pin -> shapes as (layer, rect)
    pub pins: Vec<(String, Vec<(String, Rect)>)>,
    pub obstructions: Vec<(String, Rect)>,
}

impl Partition {
    pub fn pin_shapes(&self, pin: &str) -> Option<&[(String, Rect)]> {
        self.pins
            .iter()
            .find(|(name, _)| name == pin)
            .map(|(_, shapes)| shapes.as_slice())
    }
}

/// Everything the engine reads, parsed and cross-checked.
#[derive(Clone, Debug)]
pub struct Bundle {
    pub dir: PathBuf,
    pub manifest: Manifest,
    pub corners: Vec<Corner>,
    pub typical: Typical,
    pub modes: Vec<Mode>,
    pub clock_network: ClockNetwork,
    pub def: Def,
    pub lef: Lef,
    pub partitions: Vec<Partition>,
    pub sinks: Vec<Sink>,
    pub grid: Grid,
    pub sites: Sites,
}

impl Bundle {
    pub fn design(&self) -> &str {
        &self.manifest.design
    }

    pub fn dbu_per_um(&self) -> i64 {
        self.manifest.dbu_per_um
    }

    pub fn bound_ps(&self) -> f64 {
        self.manifest.skew_bound_ps
    }

    pub fn scenarios(&self) -> Vec<Scenario> {
        let mut list = Vec::new();
        for mode in 0..self.modes.len() {
            for corner in 0..self.corners.len() {
                list.push(Scenario { mode, corner });
            }
        }
        list
    }

    pub fn scenario_name(&self, s: Scenario) -> String {
        format!("{}/{}", self.modes[s.mode].name, self.corners[s.corner].name)
    }

    pub fn corner_index(&self, name: &str) -> Option<usize> {
        self.corners.iter().position(|c| c.name == name)
    }

    pub fn mode_index(&self, name: &str) -> Option<usize> {
        self.modes.iter().position(|m| m.name == name)
    }

    pub fn partition(&self, inst: &str) -> Option<&Partition> {
        self.partitions.iter().find(|p| p.inst == inst)
    }
}
