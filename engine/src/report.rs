use crate::{Error, Result};
use serde::{Deserialize, Serialize};
use std::collections::BTreeMap;

pub const FORMAT: &str = "calamansi-report 1";

#[derive(Clone, Debug, Default, PartialEq, Serialize, Deserialize)]
pub struct PortResult {
    pub inst: String,
    pub pin: String,
    pub arrival_ps: f64,
    pub trunk_ps: f64,
    pub slew_ps: f64,
    pub latency_ps: f64,
    pub stages: u32,
}

#[derive(Clone, Debug, Default, PartialEq, Serialize, Deserialize)]
pub struct RegisterResult {
    pub inst: String,
    pub pin: String,
    pub arrival_ps: f64,
    pub slew_ps: f64,
    pub error_ps: f64,
}

#[derive(Clone, Debug, Default, PartialEq, Serialize, Deserialize)]
pub struct ScenarioResult {
    pub mode: String,
    pub corner: String,
    pub skew_ps: f64,
    pub ports: Vec<PortResult>,
    pub registers: Vec<RegisterResult>,
}

#[derive(Clone, Copy, Debug, Default, PartialEq, Serialize, Deserialize)]
pub struct Capacitance {
    pub wire_ff: f64,
    pub pin_ff: f64,
    pub total_ff: f64,
}

#[derive(Clone, Copy, Debug, Default, PartialEq, Serialize, Deserialize)]
pub struct CornerCapacitance {
    pub trunk: Capacitance,
    pub leaf: Capacitance,
}

#[derive(Clone, Copy, Debug, Default, PartialEq, Serialize, Deserialize)]
pub struct Count {
    pub kept: u32,
    pub changed: u32,
    pub added: u32,
    pub removed: u32,
}

#[derive(Clone, Copy, Debug, Default, PartialEq, Serialize, Deserialize)]
pub struct Counts {
    pub cells: Count,
    pub nets: Count,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct OutOfBound {
    pub inst: String,
    pub pin: String,
    pub scenario: String,
    pub reason: String,
    pub certificate: serde_json::Value,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct Attempt {
    pub stages: u32,
    pub result: String,
    pub skew_ps: Option<f64>,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct Check {
    pub name: String,
    pub pass: bool,
    pub detail: String,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct Report {
    pub format: String,
    pub command: String,
    pub design: String,
    pub runtime_s: f64,
    pub bound_ps: f64,
    pub build_target_ps: f64,
    /// corner -> common target, ps
    pub targets: BTreeMap<String, f64>,
    pub scenarios: Vec<ScenarioResult>,
    /// mode -> stage count
    pub stages: BTreeMap<String, u32>,
    /// corner -> trunk and leaf capacitance
    pub capacitance: BTreeMap<String, CornerCapacitance>,
    pub counts: Counts,
    pub out_of_bound: Vec<OutOfBound>,
    pub attempts: Vec<Attempt>,
    pub checks: Vec<Check>,
    pub met: bool,
}

impl Report {
    pub fn new(command: &str, design: &str, bound_ps: f64, build_target_ps: f64) -> Report {
        Report {
            format: FORMAT.to_string(),
            command: command.to_string(),
            design: design.to_string(),
            runtime_s: 0.0,
            bound_ps,
            build_target_ps,
            targets: BTreeMap::new(),
            scenarios: Vec::new(),
            stages: BTreeMap::new(),
            capacitance: BTreeMap::new(),
            counts: Counts::default(),
            out_of_bound: Vec::new(),
            attempts: Vec::new(),
            checks: Vec::new(),
            met: false,
        }
    }

    pub fn check(&mut self, name: &str, pass: bool, detail: impl Into<String>) {
        self.checks.push(Check {
            name: name.to_string(),
            pass,
            detail: detail.into(),
        });
    }

    pub fn to_json(&self) -> Result<String> {
        serde_json::to_string_pretty(self).map_err(|e| Error::internal(format!("report: {e}")))
    }
}
