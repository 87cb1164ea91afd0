#[derive(Clone, Debug, PartialEq)]
pub struct Clock {
    pub name: String,
    pub period_ps: f64,
    /// ports or pins the clock is defined on
    pub sources: Vec<String>,
    pub waveform: Vec<f64>,
}

#[derive(Clone, Debug, PartialEq)]
pub struct GeneratedClock {
    pub name: String,
    pub master: String,
    pub source: String,
    pub pins: Vec<String>,
    pub divide_by: u32,
}

#[derive(Clone, Debug, PartialEq)]
pub struct CaseValue {
    pub value: u8,
    pub pins: Vec<String>,
}

#[derive(Clone, Debug, PartialEq)]
pub struct MaxTransition {
    pub value_ps: f64,
    pub clock_path: bool,
    pub objects: Vec<String>,
}

#[derive(Clone, Debug, PartialEq)]
pub struct Uncertainty {
    pub value_ps: f64,
    pub setup: bool,
    pub hold: bool,
    pub objects: Vec<String>,
}

/// The subset of one mode's SDC that the engine uses.
#[derive(Clone, Debug, Default, PartialEq)]
pub struct Sdc {
    pub clocks: Vec<Clock>,
    pub generated: Vec<GeneratedClock>,
    pub case_analysis: Vec<CaseValue>,
    pub max_transition: Vec<MaxTransition>,
    pub uncertainty: Vec<Uncertainty>,
    /// ps per SDC time unit
    pub time_scale: f64,
}

impl Sdc {
    /// Tightest max transition that applies to clock nets, in ps.
    pub fn clock_max_transition(&self) -> Option<f64> {
        self.max_transition
            .iter()
            .map(|m| m.value_ps)
            .reduce(f64::min)
    }
}
