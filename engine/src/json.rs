use crate::{Error, Result};
use std::collections::HashMap;

#[derive(Clone, Copy, Debug, PartialEq, Eq)]
pub enum Role {
    Slow,
    Fast,
}

/// Derate view: every delay early-derated with early latencies, or late.
#[derive(Clone, Copy, Debug, PartialEq, Eq, Hash)]
pub enum View {
    Early,
    Late,
}

impl View {
    pub const BOTH: [View; 2] = [View::Late, View::Early];

    pub fn name(&self) -> &'static str {
        match self {
            View::Early => "early",
            View::Late => "late",
        }
    }
}

#[derive(Clone, Debug, PartialEq)]
pub struct CornerSpec {
    pub name: String,
    pub role: Role,
    pub derate_early: f64,
    pub derate_late: f64,
    pub max_transition_ps: f64,
    pub max_capacitance_ff: f64,
}

impl CornerSpec {
    pub fn derate(&self, view: View) -> f64 {
        match view {
            View::Early => self.derate_early,
            View::Late => self.derate_late,
        }
    }
}

#[derive(Clone, Debug, PartialEq)]
pub struct TypicalSpec {
    pub name: String,
    pub max_register_slew_ps: f64,
}

#[derive(Clone, Debug, PartialEq)]
pub struct ModeSpec {
    pub name: String,
    pub sdc: String,
}

#[derive(Clone, Copy, Debug, PartialEq, Eq)]
pub struct GcellSpec {
    pub x0: i64,
    pub y0: i64,
    pub dx: i64,
    pub dy: i64,
    pub nx: usize,
    pub ny: usize,
}

#[derive(Clone, Debug, Default, PartialEq)]
pub struct LayerSpec {
    pub trunk: Vec<String>,
    pub horizontal: Vec<String>,
    pub vertical: Vec<String>,
}

#[derive(Clone, Debug, Default, PartialEq)]
pub struct FileSpec {
    pub def: String,
    pub tech_lef: String,
    pub lefs: Vec<String>,
    pub latency: String,
    pub clock_network: String,
    pub rc: String,
    /// Liberty files of each corner, typical included
    pub liberty: Vec<(String, Vec<String>)>,
}

#[derive(Clone, Debug, PartialEq)]
pub struct Manifest {
    pub design: String,
    pub dbu_per_um: i64,
    pub period_ps: f64,
    pub skew_bound_ps: f64,
    pub root: String,
    pub corners: Vec<CornerSpec>,
    pub typical: TypicalSpec,
    pub modes: Vec<ModeSpec>,
    pub gcell: GcellSpec,
    pub layers: LayerSpec,
    pub buffers: Vec<String>,
    pub site: String,
    pub prefix: String,
    pub dont_touch_nets: Vec<String>,
    pub files: FileSpec,
}

/// Latency statistics over the slew axis of one table.
#[derive(Clone, Debug, Default, PartialEq)]
pub struct LatencyStats {
    pub mean: Vec<f64>,
    pub min: Vec<f64>,
    pub max: Vec<f64>,
}

#[derive(Clone, Debug, Default, PartialEq)]
pub struct LatencyTable {
    pub slew_ps: Vec<f64>,
    pub pin_cap_ff: f64,
    pub late: LatencyStats,
    pub early: LatencyStats,
    pub sinks: u64,
}

/// master -> port -> corner -> table
pub type Latencies = HashMap<String, HashMap<String, HashMap<String, LatencyTable>>>;

#[derive(Clone, Debug, PartialEq)]
pub struct ClockCell {
    pub inst: String,
    pub master: String,
    pub output: String,
    /// mode -> active (input, output) arcs
    pub arcs: HashMap<String, Vec<(String, String)>>,
}

#[derive(Clone, Debug, PartialEq)]
pub struct ClockNet {
    pub name: String,
    /// (inst, pin), inst `PIN` for a top-level port
    pub driver: (String, String),
    pub sinks: Vec<(String, String)>,
}

#[derive(Clone, Copy, Debug, PartialEq, Eq, Hash)]
pub enum SinkKind {
    Partition,
    Logic,
    Register,
}

impl SinkKind {
    pub fn name(&self) -> &'static str {
        match self {
            SinkKind::Partition => "partition",
            SinkKind::Logic => "logic",
            SinkKind::Register => "register",
        }
    }
}

#[derive(Clone, Debug, PartialEq)]
pub struct ClockSinkSpec {
    pub inst: String,
    pub pin: String,
    pub kind: SinkKind,
    pub master: Option<String>,
    pub modes: Vec<String>,
}

#[derive(Clone, Debug, PartialEq)]
pub struct ClockSpec {
    pub name: String,
    pub source: String,
    pub period_ps: f64,
}

#[derive(Clone, Debug, PartialEq)]
pub struct GeneratedClockSpec {
    pub name: String,
    pub master: String,
    pub pin: String,
    pub divide_by: u32,
}

#[derive(Clone, Debug, Default, PartialEq)]
pub struct ModeClocks {
    pub clocks: Vec<ClockSpec>,
    pub generated: Vec<GeneratedClockSpec>,
}

#[derive(Clone, Debug, Default, PartialEq)]
pub struct ClockNetwork {
    pub root: String,
    pub cells: Vec<ClockCell>,
    pub nets: Vec<ClockNet>,
    pub sinks: Vec<ClockSinkSpec>,
    pub modes: HashMap<String, ModeClocks>,
}

#[derive(Clone, Copy, Debug, PartialEq)]
pub struct WireRc {
    pub width_um: f64,
    pub r_ohm_per_um: f64,
    pub c_ff_per_um: f64,
}

#[derive(Clone, Debug, Default, PartialEq)]
pub struct RcCorner {
    /// layer -> allowed widths, default first
    pub layers: HashMap<String, Vec<WireRc>>,
    /// via layer -> resistance in ohm
    pub vias: HashMap<String, f64>,
}

impl RcCorner {
    pub fn wire(&self, layer: &str, width_um: f64) -> Result<&WireRc> {
        let widths = self
            .layers
            .get(layer)
            .ok_or_else(|| Error::input(format!("rc: layer {layer} has no wire data")))?;
        widths
            .iter()
            .find(|w| (w.width_um - width_um).abs() < 1e-6)
            .ok_or_else(|| Error::input(format!("rc: layer {layer} has no width {width_um} um")))
    }

    pub fn default_wire(&self, layer: &str) -> Result<&WireRc> {
        self.layers
            .get(layer)
            .and_then(|w| w.first())
            .ok_or_else(|| Error::input(format!("rc: layer {layer} has no wire data")))
    }
}

/// corner -> RC
pub type RcData = HashMap<String, RcCorner>;
