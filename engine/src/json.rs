use crate::{Error, Result};
use serde_json::{Map, Value};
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
    /// factors on the wire of register leaf nets, which the router takes
    /// down to the lower layers and through the registers' pin access
    pub leaf: Option<LeafScale>,
}

/// Resistance and capacitance factors on a leaf net's wire.
#[derive(Clone, Copy, Debug, PartialEq)]
pub struct LeafScale {
    pub r_scale: f64,
    pub c_scale: f64,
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

/// A JSON value with the file and key path it came from, for errors.
#[derive(Clone)]
pub struct At<'a> {
    pub value: &'a Value,
    pub file: &'a str,
    pub path: String,
}

pub fn parse_text(text: &str, file: &str) -> Result<Value> {
    serde_json::from_str(text).map_err(|e| Error::input(format!("{file}:{}: {e}", e.line())))
}

pub fn read_value(path: &std::path::Path) -> Result<Value> {
    let text = std::fs::read_to_string(path)
        .map_err(|e| Error::input(format!("{}: {e}", path.display())))?;
    parse_text(&text, &path.display().to_string())
}

impl<'a> At<'a> {
    pub fn new(value: &'a Value, file: &'a str) -> At<'a> {
        At {
            value,
            file,
            path: String::new(),
        }
    }

    pub fn error(&self, message: impl std::fmt::Display) -> Error {
        if self.path.is_empty() {
            Error::input(format!("{}: {message}", self.file))
        } else {
            Error::input(format!("{}: {}: {message}", self.file, self.path))
        }
    }

    fn object(&self) -> Result<&'a Map<String, Value>> {
        self.value
            .as_object()
            .ok_or_else(|| self.error("must be an object"))
    }

    pub fn key(&self, key: &str) -> Result<At<'a>> {
        let map = self.object()?;
        let value = map
            .get(key)
            .ok_or_else(|| self.error(format!("has no key {key}")))?;
        let path = if self.path.is_empty() {
            key.to_string()
        } else {
            format!("{}.{key}", self.path)
        };
        Ok(At {
            value,
            file: self.file,
            path,
        })
    }

    pub fn entries(&self) -> Result<Vec<(&'a String, &'a Value)>> {
        Ok(self.object()?.iter().collect())
    }

    pub fn items(&self) -> Result<&'a Vec<Value>> {
        self.value
            .as_array()
            .ok_or_else(|| self.error("must be a list"))
    }

    pub fn str(&self) -> Result<&'a str> {
        self.value
            .as_str()
            .ok_or_else(|| self.error("must be a string"))
    }

    pub fn f64(&self) -> Result<f64> {
        self.value
            .as_f64()
            .ok_or_else(|| self.error("must be a number"))
    }

    pub fn i64(&self) -> Result<i64> {
        match self.value.as_i64() {
            Some(v) => Ok(v),
            None => match self.value.as_f64() {
                Some(v) if v.fract() == 0.0 => Ok(v as i64),
                _ => Err(self.error("must be an integer")),
            },
        }
    }

    pub fn strings(&self) -> Result<Vec<String>> {
        self.items()?
            .iter()
            .map(|v| {
                v.as_str()
                    .map(str::to_string)
                    .ok_or_else(|| self.error("must be a list of strings"))
            })
            .collect()
    }

    pub fn numbers(&self) -> Result<Vec<f64>> {
        self.items()?
            .iter()
            .map(|v| {
                v.as_f64()
                    .ok_or_else(|| self.error("must be a list of numbers"))
            })
            .collect()
    }

    pub fn pair(&self) -> Result<(String, String)> {
        let list = self.strings()?;
        match list.as_slice() {
            [a, b] => Ok((a.clone(), b.clone())),
            _ => Err(self.error("must be a pair of strings")),
        }
    }
}

/// Shorthand: value of `key` under `at`, converted by `f`.
macro_rules! field {
    ($at:expr, $key:expr, $f:ident) => {{
        $at.key($key)?.$f()
    }};
}

fn check_format(root: &At, expected: &str) -> Result<()> {
    let format = field!(root, "format", str)?;
    if format != expected {
        return Err(root.error(format!("format is {format:?}, expected {expected:?}")));
    }
    Ok(())
}

fn with<'a, T>(at: &At<'a>, key: &str, f: impl FnOnce(At<'a>) -> Result<T>) -> Result<T> {
    f(at.key(key)?)
}

fn index_path(base: &str, i: usize) -> String {
    format!("{base}[{i}]")
}

pub fn manifest(value: &Value, file: &str) -> Result<Manifest> {
    let root = At::new(value, file);
    check_format(&root, "calamansi-bundle 1")?;
    let corners = with(&root, "corners", |list| {
        let mut out = Vec::new();
        for (i, v) in list.items()?.iter().enumerate() {
            let path = index_path(&list.path, i);
            let c = At {
                value: v,
                file,
                path: path.clone(),
            };
            let role = match field!(c, "role", str)? {
                "slow" => Role::Slow,
                "fast" => Role::Fast,
                other => return Err(c.error(format!("role {other} is not slow or fast"))),
            };
            out.push(CornerSpec {
                name: field!(c, "name", str)?.to_string(),
                role,
                derate_early: field!(c, "derate_early", f64)?,
                derate_late: field!(c, "derate_late", f64)?,
                max_transition_ps: field!(c, "max_transition_ps", f64)?,
                max_capacitance_ff: field!(c, "max_capacitance_ff", f64)?,
            });
        }
        Ok(out)
    })?;
    let typical = with(&root, "typical", |t| {
        Ok(TypicalSpec {
            name: field!(t, "name", str)?.to_string(),
            max_register_slew_ps: field!(t, "max_register_slew_ps", f64)?,
        })
    })?;
    let modes = with(&root, "modes", |list| {
        let mut out = Vec::new();
        for (i, v) in list.items()?.iter().enumerate() {
            let path = index_path(&list.path, i);
            let m = At {
                value: v,
                file,
                path: path.clone(),
            };
            out.push(ModeSpec {
                name: field!(m, "name", str)?.to_string(),
                sdc: field!(m, "sdc", str)?.to_string(),
            });
        }
        Ok(out)
    })?;
    let gcell = with(&root, "gcell", |g| {
        let spec = GcellSpec {
            x0: field!(g, "x0", i64)?,
            y0: field!(g, "y0", i64)?,
            dx: field!(g, "dx", i64)?,
            dy: field!(g, "dy", i64)?,
            nx: field!(g, "nx", i64)? as usize,
            ny: field!(g, "ny", i64)? as usize,
        };
        if spec.dx <= 0 || spec.dy <= 0 || spec.nx == 0 || spec.ny == 0 {
            return Err(g.error("gcell sizes and counts must be positive"));
        }
        Ok(spec)
    })?;
    let layers = with(&root, "layers", |l| {
        Ok(LayerSpec {
            trunk: field!(l, "trunk", strings)?,
            horizontal: field!(l, "horizontal", strings)?,
            vertical: field!(l, "vertical", strings)?,
        })
    })?;
    let files = with(&root, "files", |f| {
        let liberty = with(&f, "liberty", |l| {
            let mut out = Vec::new();
            for (corner, v) in l.entries()? {
                let path = format!("{}.{corner}", l.path);
                let files = At {
                    value: v,
                    file,
                    path: path.clone(),
                }
                .strings()?;
                out.push((corner.clone(), files));
            }
            Ok(out)
        })?;
        Ok(FileSpec {
            def: field!(f, "def", str)?.to_string(),
            tech_lef: field!(f, "tech_lef", str)?.to_string(),
            lefs: field!(f, "lefs", strings)?,
            latency: field!(f, "latency", str)?.to_string(),
            clock_network: field!(f, "clock_network", str)?.to_string(),
            rc: field!(f, "rc", str)?.to_string(),
            liberty,
        })
    })?;
    let manifest = Manifest {
        design: field!(root, "design", str)?.to_string(),
        dbu_per_um: field!(root, "dbu_per_um", i64)?,
        period_ps: field!(root, "period_ps", f64)?,
        skew_bound_ps: field!(root, "skew_bound_ps", f64)?,
        root: field!(root, "root", str)?.to_string(),
        corners,
        typical,
        modes,
        gcell,
        layers,
        buffers: field!(root, "buffers", strings)?,
        site: field!(root, "site", str)?.to_string(),
        prefix: field!(root, "prefix", str)?.to_string(),
        dont_touch_nets: field!(root, "dont_touch_nets", strings)?,
        files,
    };

    // consistency
    if manifest.dbu_per_um <= 0 || manifest.period_ps <= 0.0 || manifest.skew_bound_ps <= 0.0 {
        return Err(root.error("dbu_per_um, period_ps and skew_bound_ps must be positive"));
    }
    for role in [Role::Slow, Role::Fast] {
        if !manifest.corners.iter().any(|c| c.role == role) {
            return Err(root.error(format!(
                "corners have no {} corner",
                if role == Role::Slow { "slow" } else { "fast" }
            )));
        }
    }
    if manifest.modes.is_empty() {
        return Err(root.error("modes is empty"));
    }
    if manifest.buffers.is_empty() {
        return Err(root.error("buffers is empty"));
    }
    if manifest.prefix.is_empty() {
        return Err(root.error("prefix is empty"));
    }
    for corner in manifest
        .corners
        .iter()
        .map(|c| &c.name)
        .chain([&manifest.typical.name])
    {
        if !manifest
            .files
            .liberty
            .iter()
            .any(|(name, files)| name == corner && !files.is_empty())
        {
            return Err(root.error(format!("files.liberty has no files for corner {corner}")));
        }
    }
    for layer in &manifest.layers.trunk {
        if !manifest.layers.horizontal.contains(layer) && !manifest.layers.vertical.contains(layer)
        {
            return Err(root.error(format!(
                "trunk layer {layer} is neither horizontal nor vertical"
            )));
        }
    }
    Ok(manifest)
}

fn latency_table(t: &At) -> Result<LatencyTable> {
    let stats = |view: &str| -> Result<LatencyStats> {
        with(t, view, |v| {
            Ok(LatencyStats {
                mean: field!(v, "mean", numbers)?,
                min: field!(v, "min", numbers)?,
                max: field!(v, "max", numbers)?,
            })
        })
    };
    let table = LatencyTable {
        slew_ps: field!(t, "slew_ps", numbers)?,
        pin_cap_ff: field!(t, "pin_cap_ff", f64)?,
        late: stats("late")?,
        early: stats("early")?,
        sinks: field!(t, "sinks", i64)?.max(0) as u64,
    };
    let n = table.slew_ps.len();
    if table.slew_ps.windows(2).any(|w| w[1] <= w[0]) {
        return Err(t.error("slew_ps is not in rising order"));
    }
    for required in [10.0, 20.0, 40.0, 80.0, 160.0] {
        if !table.slew_ps.iter().any(|s| (s - required).abs() < 1e-6) {
            return Err(t.error(format!(
                "slew_ps has no point at {required} ps, so the table does not cover 10..160 ps"
            )));
        }
    }
    for (view, s) in [("late", &table.late), ("early", &table.early)] {
        for (name, list) in [("mean", &s.mean), ("min", &s.min), ("max", &s.max)] {
            if list.len() != n {
                return Err(t.error(format!(
                    "{view}.{name} has {} values for {n} slews",
                    list.len()
                )));
            }
        }
    }
    Ok(table)
}

pub fn latencies(value: &Value, file: &str) -> Result<Latencies> {
    let root = At::new(value, file);
    check_format(&root, "calamansi-latency 1")?;
    let mut out: Latencies = HashMap::new();
    with(&root, "masters", |masters| {
        for (master, pins) in masters.entries()? {
            let mpath = format!("masters.{master}");
            let pins = At {
                value: pins,
                file,
                path: mpath.clone(),
            };
            for (pin, corners) in pins.entries()? {
                let ppath = format!("{mpath}.{pin}");
                let corners = At {
                    value: corners,
                    file,
                    path: ppath.clone(),
                };
                for (corner, table) in corners.entries()? {
                    let cpath = format!("{ppath}.{corner}");
                    let table = latency_table(&At {
                        value: table,
                        file,
                        path: cpath.clone(),
                    })?;
                    out.entry(master.clone())
                        .or_default()
                        .entry(pin.clone())
                        .or_default()
                        .insert(corner.clone(), table);
                }
            }
        }
        Ok(())
    })?;
    Ok(out)
}

pub fn clock_network(value: &Value, file: &str) -> Result<ClockNetwork> {
    let root = At::new(value, file);
    check_format(&root, "calamansi-clocks 1")?;
    let mut network = ClockNetwork {
        root: field!(root, "root", str)?.to_string(),
        ..ClockNetwork::default()
    };
    with(&root, "cells", |list| {
        for (i, v) in list.items()?.iter().enumerate() {
            let path = index_path(&list.path, i);
            let c = At {
                value: v,
                file,
                path: path.clone(),
            };
            let mut arcs = HashMap::new();
            with(&c, "arcs", |a| {
                for (mode, pairs) in a.entries()? {
                    let apath = format!("{path}.arcs.{mode}");
                    let pairs = At {
                        value: pairs,
                        file,
                        path: apath.clone(),
                    };
                    let mut list = Vec::new();
                    for (k, p) in pairs.items()?.iter().enumerate() {
                        let ppath = index_path(&apath, k);
                        list.push(
                            At {
                                value: p,
                                file,
                                path: ppath.clone(),
                            }
                            .pair()?,
                        );
                    }
                    arcs.insert(mode.clone(), list);
                }
                Ok(())
            })?;
            network.cells.push(ClockCell {
                inst: field!(c, "inst", str)?.to_string(),
                master: field!(c, "master", str)?.to_string(),
                output: field!(c, "output", str)?.to_string(),
                arcs,
            });
        }
        Ok(())
    })?;
    with(&root, "nets", |list| {
        for (i, v) in list.items()?.iter().enumerate() {
            let path = index_path(&list.path, i);
            let n = At {
                value: v,
                file,
                path: path.clone(),
            };
            let sinks = with(&n, "sinks", |s| {
                s.items()?
                    .iter()
                    .enumerate()
                    .map(|(k, p)| {
                        let spath = index_path(&s.path, k);
                        At {
                            value: p,
                            file,
                            path: spath.clone(),
                        }
                        .pair()
                    })
                    .collect::<Result<Vec<_>>>()
            })?;
            network.nets.push(ClockNet {
                name: field!(n, "name", str)?.to_string(),
                driver: field!(n, "driver", pair)?,
                sinks,
            });
        }
        Ok(())
    })?;
    with(&root, "sinks", |list| {
        for (i, v) in list.items()?.iter().enumerate() {
            let path = index_path(&list.path, i);
            let s = At {
                value: v,
                file,
                path: path.clone(),
            };
            let kind = match field!(s, "kind", str)? {
                "partition" => SinkKind::Partition,
                "logic" => SinkKind::Logic,
                "register" => SinkKind::Register,
                other => {
                    return Err(s.error(format!("kind {other} is not partition, logic or register")))
                }
            };
            let master = match s.value.get("master") {
                Some(Value::String(m)) => Some(m.clone()),
                Some(Value::Null) | None => None,
                Some(_) => return Err(s.error("master must be a string")),
            };
            if kind == SinkKind::Partition && master.is_none() {
                return Err(s.error("partition sink has no master"));
            }
            network.sinks.push(ClockSinkSpec {
                inst: field!(s, "inst", str)?.to_string(),
                pin: field!(s, "pin", str)?.to_string(),
                kind,
                master,
                modes: field!(s, "modes", strings)?,
            });
        }
        Ok(())
    })?;
    with(&root, "modes", |modes| {
        for (mode, v) in modes.entries()? {
            let mpath = format!("modes.{mode}");
            let m = At {
                value: v,
                file,
                path: mpath.clone(),
            };
            let mut clocks = ModeClocks::default();
            with(&m, "clocks", |list| {
                for (i, c) in list.items()?.iter().enumerate() {
                    let path = index_path(&list.path, i);
                    let c = At {
                        value: c,
                        file,
                        path: path.clone(),
                    };
                    clocks.clocks.push(ClockSpec {
                        name: field!(c, "name", str)?.to_string(),
                        source: field!(c, "source", str)?.to_string(),
                        period_ps: field!(c, "period_ps", f64)?,
                    });
                }
                Ok(())
            })?;
            with(&m, "generated", |list| {
                for (i, c) in list.items()?.iter().enumerate() {
                    let path = index_path(&list.path, i);
                    let c = At {
                        value: c,
                        file,
                        path: path.clone(),
                    };
                    if let Some(m) = c.value.get("multiply_by").and_then(Value::as_f64) {
                        if m != 0.0 && m != 1.0 {
                            return Err(c.error("multiplied generated clocks are not supported"));
                        }
                    }
                    let divide_by = field!(c, "divide_by", i64)?;
                    if divide_by < 1 {
                        return Err(c.error("divide_by must be at least 1"));
                    }
                    clocks.generated.push(GeneratedClockSpec {
                        name: field!(c, "name", str)?.to_string(),
                        master: field!(c, "master", str)?.to_string(),
                        pin: field!(c, "pin", str)?.to_string(),
                        divide_by: divide_by as u32,
                    });
                }
                Ok(())
            })?;
            network.modes.insert(mode.clone(), clocks);
        }
        Ok(())
    })?;
    Ok(network)
}

pub fn rc(value: &Value, file: &str) -> Result<RcData> {
    let root = At::new(value, file);
    check_format(&root, "calamansi-rc 1")?;
    let mut out = HashMap::new();
    with(&root, "corners", |corners| {
        for (corner, v) in corners.entries()? {
            let cpath = format!("corners.{corner}");
            let c = At {
                value: v,
                file,
                path: cpath.clone(),
            };
            let mut data = RcCorner::default();
            with(&c, "layers", |layers| {
                for (layer, widths) in layers.entries()? {
                    let lpath = format!("{cpath}.layers.{layer}");
                    let widths = At {
                        value: widths,
                        file,
                        path: lpath.clone(),
                    };
                    let mut list = Vec::new();
                    for (i, w) in widths.items()?.iter().enumerate() {
                        let path = index_path(&lpath, i);
                        let w = At {
                            value: w,
                            file,
                            path: path.clone(),
                        };
                        let rc = WireRc {
                            width_um: field!(w, "width_um", f64)?,
                            r_ohm_per_um: field!(w, "r_ohm_per_um", f64)?,
                            c_ff_per_um: field!(w, "c_ff_per_um", f64)?,
                        };
                        if rc.width_um <= 0.0 || rc.r_ohm_per_um <= 0.0 || rc.c_ff_per_um <= 0.0 {
                            return Err(
                                w.error("width, resistance and capacitance must be positive")
                            );
                        }
                        list.push(rc);
                    }
                    if list.is_empty() {
                        return Err(widths.error("lists no width"));
                    }
                    data.layers.insert(layer.clone(), list);
                }
                Ok(())
            })?;
            with(&c, "vias", |vias| {
                for (via, v) in vias.entries()? {
                    let vpath = format!("{cpath}.vias.{via}");
                    let v = At {
                        value: v,
                        file,
                        path: vpath.clone(),
                    };
                    data.vias.insert(via.clone(), field!(v, "r_ohm", f64)?);
                }
                Ok(())
            })?;
            if c.value.get("leaf").is_some() {
                with(&c, "leaf", |leaf| {
                    let scale = LeafScale {
                        r_scale: field!(leaf, "r_scale", f64)?,
                        c_scale: field!(leaf, "c_scale", f64)?,
                    };
                    if scale.r_scale <= 0.0 || scale.c_scale <= 0.0 {
                        return Err(leaf.error("leaf factors must be positive"));
                    }
                    data.leaf = Some(scale);
                    Ok(())
                })?;
            }
            out.insert(corner.clone(), data);
        }
        Ok(())
    })?;
    Ok(out)
}

#[cfg(test)]
mod tests {
    use super::*;
    use crate::bundle::sample;

    #[test]
    fn errors_name_the_key_path() {
        let edited = sample::MANIFEST.replace("\"role\": \"fast\", ", "");
        let value = parse_text(&edited, "manifest.json").unwrap();
        let err = manifest(&value, "manifest.json").unwrap_err().to_string();
        assert!(
            err.contains("manifest.json: corners[1]: has no key role"),
            "{err}"
        );

        let value = parse_text(
            &sample::RC.replace("\"r_ohm\": 8.2", "\"r_ohm\": \"low\""),
            "rc.json",
        )
        .unwrap();
        let err = rc(&value, "rc.json").unwrap_err().to_string();
        assert!(
            err.contains("corners.") && err.contains(".vias.V6.r_ohm: must be a number"),
            "{err}"
        );

        let err = parse_text("{\"format\": \n\"calamansi-rc 1\",,}", "rc.json")
            .unwrap_err()
            .to_string();
        assert!(err.contains("rc.json:2"), "{err}");
    }

    #[test]
    fn sample_files_read_back() {
        let m = manifest(
            &parse_text(sample::MANIFEST, "manifest.json").unwrap(),
            "manifest.json",
        )
        .unwrap();
        assert_eq!(
            (m.design.as_str(), m.dbu_per_um, m.modes.len()),
            ("chip", 1000, 1)
        );
        assert_eq!(m.gcell.nx, 47);
        let n = clock_network(&parse_text(sample::NETWORK, "n.json").unwrap(), "n.json").unwrap();
        assert_eq!(n.sinks[2].kind, SinkKind::Register);
        assert_eq!(n.nets[0].driver, ("PIN".to_string(), "clk_in".to_string()));
        let l = latencies(
            &parse_text(&sample::latency(true, 160.0), "l.json").unwrap(),
            "l.json",
        )
        .unwrap();
        assert_eq!(l["tile"]["clk"]["fast"].late.mean[0], 60.0);
        let r = rc(&parse_text(sample::RC, "rc.json").unwrap(), "rc.json").unwrap();
        assert_eq!(r["slow"].wire("M6", 0.064).unwrap().r_ohm_per_um, 6.0);
        assert!(r["slow"].wire("M6", 0.05).is_err());
    }
}
