use crate::{Error, Result};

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

#[derive(Clone, Debug, PartialEq)]
pub struct InputTransition {
    pub value_ps: f64,
    pub rise: bool,
    pub fall: bool,
    pub ports: Vec<String>,
    /// set on [all_inputs]
    pub all_inputs: bool,
}

#[derive(Clone, Debug, PartialEq)]
pub struct DrivingCell {
    pub lib_cell: String,
    pub pin: Option<String>,
    pub from_pin: Option<String>,
    /// slew at the driving cell's input, rise and fall
    pub input_transition_ps: (f64, f64),
    pub ports: Vec<String>,
    /// set on [all_inputs]
    pub all_inputs: bool,
}

/// The subset of one mode's SDC that the engine uses.
#[derive(Clone, Debug, Default, PartialEq)]
pub struct Sdc {
    pub clocks: Vec<Clock>,
    pub generated: Vec<GeneratedClock>,
    pub case_analysis: Vec<CaseValue>,
    pub max_transition: Vec<MaxTransition>,
    pub uncertainty: Vec<Uncertainty>,
    pub input_transitions: Vec<InputTransition>,
    pub driving_cells: Vec<DrivingCell>,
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

/// Word of a command after substitution: plain text or the objects a
/// bracketed query names.
#[derive(Clone, Debug, PartialEq)]
pub enum Word {
    Text(String),
    Objects(String, Vec<String>),
}

impl Word {
    fn names(&self) -> Vec<String> {
        match self {
            Word::Text(t) => t.split_whitespace().map(str::to_string).collect(),
            Word::Objects(_, list) => list.clone(),
        }
    }

    fn text(&self) -> Option<&str> {
        match self {
            Word::Text(t) => Some(t),
            Word::Objects(..) => None,
        }
    }
}

#[derive(Clone, Debug, PartialEq)]
pub struct Command {
    pub name: String,
    pub words: Vec<Word>,
    pub line: usize,
}

/// Commands of an exported SDC that carry nothing the trunk needs.
pub const IGNORED: &[&str] = &[
    "current_design",
    "set_propagated_clock",
    "set_clock_transition",
    "set_clock_latency",
    "set_clock_groups",
    "set_clock_sense",
    "set_sense",
    "set_input_delay",
    "set_output_delay",
    "set_load",
    "set_false_path",
    "set_multicycle_path",
    "set_max_delay",
    "set_min_delay",
    "group_path",
    "set_max_fanout",
    "set_max_area",
    "set_timing_derate",
    "set_disable_timing",
    "set_ideal_network",
    "set_dont_touch",
    "set_wire_load_model",
    "set_operating_conditions",
    "set_fanout_load",
    "set_logic_zero",
    "set_logic_one",
    "set_min_pulse_width",
    "set_clock_gating_check",
    "set_data_check",
    "set_max_time_borrow",
    "set_min_capacitance",
    "set_port_fanout_number",
    "set_resistance",
    "set_wire_load_mode",
    "set_wire_load_selection_group",
    "set_ideal_latency",
    "set_ideal_transition",
    "set_max_dynamic_power",
    "set_max_leakage_power",
    "set_voltage",
];

const QUERIES: &[&str] = &[
    "get_ports",
    "get_pins",
    "get_clocks",
    "get_nets",
    "get_cells",
    "get_lib_cells",
    "get_lib_pins",
    "current_design",
    "all_inputs",
    "all_outputs",
    "all_clocks",
    "all_registers",
    "list",
];

struct Lexer<'a> {
    text: &'a [u8],
    pos: usize,
    line: usize,
    source: &'a str,
}

impl Lexer<'_> {
    fn error(&self, line: usize, message: impl std::fmt::Display) -> Error {
        Error::at(self.source, line, message)
    }

    fn peek(&self) -> Option<u8> {
        self.text.get(self.pos).copied()
    }

    fn bump(&mut self) -> Option<u8> {
        let c = self.peek()?;
        self.pos += 1;
        if c == b'\n' {
            self.line += 1;
        }
        Some(c)
    }

    fn skip_blanks(&mut self) {
        while let Some(c) = self.peek() {
            if c == b' ' || c == b'\t' || c == b'\r' {
                self.bump();
            } else if c == b'\\' && self.text.get(self.pos + 1) == Some(&b'\n') {
                self.bump();
                self.bump();
            } else {
                break;
            }
        }
    }

    /// Next command as words, or None at the end of the text or of a
    /// bracketed command (`]` is left in place).
    fn command(&mut self, nested: bool) -> Result<Option<(Vec<Word>, usize)>> {
        loop {
            self.skip_blanks();
            match self.peek() {
                None => return Ok(None),
                Some(b'\n') | Some(b';') => {
                    self.bump();
                }
                Some(b'#') => {
                    while let Some(c) = self.peek() {
                        if c == b'\n' {
                            break;
                        }
                        self.bump();
                    }
                }
                Some(b']') if nested => return Ok(None),
                _ => break,
            }
        }
        let line = self.line;
        let mut words = Vec::new();
        loop {
            self.skip_blanks();
            match self.peek() {
                None | Some(b'\n') | Some(b';') => break,
                Some(b']') if nested => break,
                Some(_) => words.push(self.word(nested)?),
            }
        }
        Ok(Some((words, line)))
    }

    fn word(&mut self, nested: bool) -> Result<Word> {
        let line = self.line;
        match self.peek() {
            Some(b'{') => {
                self.bump();
                let from = self.pos;
                let mut depth = 1;
                while depth > 0 {
                    match self.bump() {
                        Some(b'{') => depth += 1,
                        Some(b'}') => depth -= 1,
                        Some(_) => {}
                        None => return Err(self.error(line, "unbalanced braces")),
                    }
                }
                let inner = std::str::from_utf8(&self.text[from..self.pos - 1]).unwrap_or("");
                Ok(Word::Text(inner.to_string()))
            }
            Some(b'[') => {
                self.bump();
                let (words, at) = self
                    .command(true)?
                    .ok_or_else(|| self.error(line, "empty command in brackets"))?;
                self.skip_blanks();
                if self.bump() != Some(b']') {
                    return Err(self.error(line, "unbalanced brackets"));
                }
                let name = words
                    .first()
                    .and_then(Word::text)
                    .ok_or_else(|| self.error(at, "bracketed command has no name"))?
                    .to_string();
                if !QUERIES.contains(&name.as_str()) {
                    return Err(self.error(at, format!("unsupported command [{name}]")));
                }
                let mut names = Vec::new();
                let mut skip_value = false;
                for w in &words[1..] {
                    if skip_value {
                        skip_value = false;
                        continue;
                    }
                    if let Some(t) = w.text() {
                        if t.starts_with('-') {
                            skip_value = matches!(t, "-filter" | "-of_objects" | "-hsc");
                            continue;
                        }
                    }
                    names.extend(w.names());
                }
                Ok(Word::Objects(name, names))
            }
            Some(b'"') => {
                self.bump();
                let mut text = String::new();
                loop {
                    match self.bump() {
                        Some(b'"') => break,
                        Some(b'\\') => {
                            if let Some(c) = self.bump() {
                                text.push(c as char);
                            }
                        }
                        Some(c) => text.push(c as char),
                        None => return Err(self.error(line, "unterminated string")),
                    }
                }
                Ok(Word::Text(text))
            }
            _ => {
                let mut text = String::new();
                while let Some(c) = self.peek() {
                    if c.is_ascii_whitespace() || c == b';' || (nested && c == b']') {
                        break;
                    }
                    if c == b'\\' {
                        // a backslash before a line break ends the word, as in Tcl
                        if self.text.get(self.pos + 1) == Some(&b'\n') {
                            break;
                        }
                        self.bump();
                        if let Some(d) = self.bump() {
                            text.push(d as char);
                        }
                        continue;
                    }
                    text.push(c as char);
                    self.bump();
                }
                Ok(Word::Text(text))
            }
        }
    }
}

fn is_all_inputs(word: &Word) -> bool {
    matches!(word, Word::Objects(query, _) if query == "all_inputs")
}

/// Reads `-option value` pairs and positional words.
struct Options {
    flags: Vec<(String, Option<Word>)>,
    positional: Vec<Word>,
}

impl Options {
    fn new(words: &[Word], with_value: &[&str]) -> Options {
        let mut flags = Vec::new();
        let mut positional = Vec::new();
        let mut i = 0;
        while i < words.len() {
            match words[i].text() {
                Some(t) if t.starts_with('-') && t.parse::<f64>().is_err() => {
                    if with_value.contains(&t) && i + 1 < words.len() {
                        flags.push((t.to_string(), Some(words[i + 1].clone())));
                        i += 2;
                    } else {
                        flags.push((t.to_string(), None));
                        i += 1;
                    }
                }
                _ => {
                    positional.push(words[i].clone());
                    i += 1;
                }
            }
        }
        Options { flags, positional }
    }

    fn has(&self, flag: &str) -> bool {
        self.flags.iter().any(|(f, _)| f == flag)
    }

    fn value(&self, flag: &str) -> Option<&Word> {
        self.flags
            .iter()
            .find(|(f, _)| f == flag)
            .and_then(|(_, v)| v.as_ref())
    }
}

impl Sdc {
    /// Parses an SDC whose times are in units of `time_scale` ps.
    pub fn parse(text: &str, source: &str, time_scale: f64) -> Result<Sdc> {
        let mut lexer = Lexer {
            text: text.as_bytes(),
            pos: 0,
            line: 1,
            source,
        };
        let mut sdc = Sdc {
            time_scale,
            ..Sdc::default()
        };
        while let Some((words, line)) = lexer.command(false)? {
            if words.is_empty() {
                continue;
            }
            let name = words[0]
                .text()
                .ok_or_else(|| Error::at(source, line, "command has no name"))?
                .to_string();
            let command = Command {
                name,
                words: words[1..].to_vec(),
                line,
            };
            sdc.apply(&command, source)?;
        }
        Ok(sdc)
    }

    pub fn read(path: &std::path::Path, time_scale: f64) -> Result<Sdc> {
        let text = std::fs::read_to_string(path)
            .map_err(|e| Error::input(format!("{}: {e}", path.display())))?;
        Sdc::parse(&text, &path.display().to_string(), time_scale)
    }

    fn apply(&mut self, c: &Command, source: &str) -> Result<()> {
        let at = |message: String| Error::at(source, c.line, format!("{}: {message}", c.name));
        let number = |w: Option<&Word>, what: &str| -> Result<f64> {
            w.and_then(Word::text)
                .and_then(|t| t.parse::<f64>().ok())
                .ok_or_else(|| at(format!("{what} must be a number")))
        };
        let scale = self.time_scale;
        match c.name.as_str() {
            "create_clock" => {
                let o = Options::new(&c.words, &["-name", "-period", "-waveform", "-comment"]);
                let period = number(o.value("-period"), "-period")? * scale;
                let sources: Vec<String> = o.positional.iter().flat_map(Word::names).collect();
                let name = match o.value("-name") {
                    Some(w) => w.names().join(" "),
                    None => sources
                        .first()
                        .cloned()
                        .ok_or_else(|| at("clock has no name or source".into()))?,
                };
                let waveform = match o.value("-waveform") {
                    Some(w) => w
                        .names()
                        .iter()
                        .map(|v| {
                            v.parse::<f64>()
                                .map(|x| x * scale)
                                .map_err(|_| at(format!("bad waveform value {v}")))
                        })
                        .collect::<Result<Vec<f64>>>()?,
                    None => vec![0.0, period / 2.0],
                };
                self.clocks.push(Clock {
                    name,
                    period_ps: period,
                    sources,
                    waveform,
                });
            }
            "create_generated_clock" => {
                let o = Options::new(
                    &c.words,
                    &[
                        "-name",
                        "-source",
                        "-master_clock",
                        "-divide_by",
                        "-multiply_by",
                        "-edges",
                        "-edge_shift",
                        "-duty_cycle",
                        "-comment",
                    ],
                );
                if o.has("-multiply_by") || o.has("-edges") {
                    return Err(at("only -divide_by generated clocks are supported".into()));
                }
                let divide_by = number(o.value("-divide_by"), "-divide_by")?;
                let pins: Vec<String> = o.positional.iter().flat_map(Word::names).collect();
                let name = match o.value("-name") {
                    Some(w) => w.names().join(" "),
                    None => pins
                        .first()
                        .cloned()
                        .ok_or_else(|| at("generated clock has no name".into()))?,
                };
                self.generated.push(GeneratedClock {
                    name,
                    master: o
                        .value("-master_clock")
                        .map(|w| w.names().join(" "))
                        .unwrap_or_default(),
                    source: o
                        .value("-source")
                        .map(|w| w.names().join(" "))
                        .ok_or_else(|| at("-source is required".into()))?,
                    pins,
                    divide_by: divide_by as u32,
                });
            }
            "set_case_analysis" => {
                let value = match c.words.first().and_then(Word::text) {
                    Some("0" | "zero") => 0,
                    Some("1" | "one") => 1,
                    other => return Err(at(format!("unsupported value {other:?}"))),
                };
                let pins: Vec<String> = c.words[1..].iter().flat_map(Word::names).collect();
                self.case_analysis.push(CaseValue { value, pins });
            }
            "set_max_transition" => {
                let o = Options::new(&c.words, &[]);
                let value = number(o.positional.first(), "value")? * scale;
                self.max_transition.push(MaxTransition {
                    value_ps: value,
                    clock_path: !o.has("-data_path"),
                    objects: o.positional[1..].iter().flat_map(Word::names).collect(),
                });
            }
            "set_clock_uncertainty" => {
                let o = Options::new(
                    &c.words,
                    &[
                        "-from",
                        "-to",
                        "-rise_from",
                        "-fall_from",
                        "-rise_to",
                        "-fall_to",
                    ],
                );
                let value = number(o.positional.first(), "value")? * scale;
                let both = !o.has("-setup") && !o.has("-hold");
                self.uncertainty.push(Uncertainty {
                    value_ps: value,
                    setup: both || o.has("-setup"),
                    hold: both || o.has("-hold"),
                    objects: o.positional[1..].iter().flat_map(Word::names).collect(),
                });
            }
            "set_input_transition" => {
                let o = Options::new(&c.words, &["-clock", "-clock_fall"]);
                let value = number(o.positional.first(), "value")? * scale;
                let both = !o.has("-rise") && !o.has("-fall");
                self.input_transitions.push(InputTransition {
                    value_ps: value,
                    rise: both || o.has("-rise"),
                    fall: both || o.has("-fall"),
                    ports: o.positional[1..].iter().flat_map(Word::names).collect(),
                    all_inputs: o.positional[1..].iter().any(is_all_inputs),
                });
            }
            "set_driving_cell" => {
                let o = Options::new(
                    &c.words,
                    &[
                        "-lib_cell",
                        "-library",
                        "-pin",
                        "-from_pin",
                        "-input_transition_rise",
                        "-input_transition_fall",
                        "-cell",
                        "-multiply_by",
                    ],
                );
                let text = |flag: &str| o.value(flag).map(|w| w.names().join(" "));
                let transition = |flag: &str| -> Result<f64> {
                    match o.value(flag) {
                        Some(_) => Ok(number(o.value(flag), flag)? * scale),
                        None => Ok(0.0),
                    }
                };
                let lib_cell = text("-lib_cell")
                    .or_else(|| text("-cell"))
                    .ok_or_else(|| at("-lib_cell is required".into()))?;
                self.driving_cells.push(DrivingCell {
                    lib_cell,
                    pin: text("-pin"),
                    from_pin: text("-from_pin"),
                    input_transition_ps: (
                        transition("-input_transition_rise")?,
                        transition("-input_transition_fall")?,
                    ),
                    ports: o.positional.iter().flat_map(Word::names).collect(),
                    all_inputs: o.positional.iter().any(is_all_inputs),
                });
            }
            "set_units" => {
                let o = Options::new(
                    &c.words,
                    &[
                        "-time",
                        "-capacitance",
                        "-resistance",
                        "-voltage",
                        "-current",
                        "-power",
                        "-distance",
                    ],
                );
                if let Some(unit) = o.value("-time").and_then(Word::text) {
                    self.time_scale = match unit.to_ascii_lowercase().as_str() {
                        "ps" | "1ps" => 1.0,
                        "ns" | "1ns" => 1000.0,
                        other => return Err(at(format!("unsupported time unit {other}"))),
                    };
                }
            }
            "set_max_capacitance" => {}
            name if IGNORED.contains(&name) => {}
            other => {
                return Err(Error::at(
                    source,
                    c.line,
                    format!("unsupported SDC command {other}"),
                ))
            }
        }
        Ok(())
    }

    pub fn clock(&self, name: &str) -> Option<&Clock> {
        self.clocks.iter().find(|c| c.name == name)
    }

    /// Slew set on an input port (rise, fall), the last command winning.
    pub fn port_transition(&self, port: &str) -> Option<(f64, f64)> {
        let mut found: Option<(f64, f64)> = None;
        for t in self
            .input_transitions
            .iter()
            .filter(|t| t.ports.iter().any(|p| p == port))
        {
            let (mut rise, mut fall) = found.unwrap_or((0.0, 0.0));
            if t.rise {
                rise = t.value_ps;
            }
            if t.fall {
                fall = t.value_ps;
            }
            found = Some((rise, fall));
        }
        found
    }

    /// Driving cell set on an input port, the last command winning.
    pub fn driving_cell(&self, port: &str) -> Option<&DrivingCell> {
        self.driving_cells
            .iter()
            .rev()
            .find(|d| d.all_inputs || d.ports.iter().any(|p| p == port))
    }

    /// Value held on a pin or port by case analysis.
    pub fn case_value(&self, pin: &str) -> Option<u8> {
        self.case_analysis
            .iter()
            .find(|c| c.pins.iter().any(|p| p == pin))
            .map(|c| c.value)
    }
}

#[cfg(test)]
mod tests {
    use super::*;

    const HALF: &str = r#"
###############################################################################
# Created by write_sdc
###############################################################################
current_design chip_top
create_clock -name clk -period 750.0000 [get_ports {clk_in}]
set_clock_transition 10.0000 [get_clocks {clk}]
set_clock_uncertainty 15.0000 clk
set_propagated_clock [get_clocks {clk}]
create_generated_clock -name clk_half \
    -source [get_ports {clk_in}] -master_clock [get_clocks {clk}] \
    -divide_by 2 -add [get_pins {u_div/Q}]
set_case_analysis 1 [get_ports {mode_half}]
set_input_delay 100.0000 -clock [get_clocks {clk}] -add_delay [get_ports {s_valid[0]}]
set_max_transition 320.0000 [current_design]
set_max_transition -clock_path 80 [get_clocks {clk}]
set_input_transition -rise 12.0000 [get_ports {clk_in}]
set_max_delay\
    -from [get_ports {s_valid[0]}]\
    -to [get_ports {clk_in}] 300.0000
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 5.0000 -input_transition_fall 6.0000 [get_ports {s_valid[0]}]
"#;

    #[test]
    fn exported_sdc() {
        let sdc = Sdc::parse(HALF, "half.sdc", 1.0).unwrap();
        assert_eq!(sdc.clocks.len(), 1);
        assert_eq!(sdc.clocks[0].period_ps, 750.0);
        assert_eq!(sdc.clocks[0].sources, vec!["clk_in"]);
        assert_eq!(sdc.generated[0].divide_by, 2);
        assert_eq!(sdc.generated[0].pins, vec!["u_div/Q"]);
        assert_eq!(sdc.generated[0].master, "clk");
        assert_eq!(sdc.case_value("mode_half"), Some(1));
        assert_eq!(sdc.uncertainty[0].value_ps, 15.0);
        assert_eq!(sdc.clock_max_transition(), Some(80.0));
        assert_eq!(sdc.port_transition("clk_in"), Some((12.0, 0.0)));
        let driver = sdc.driving_cell("s_valid[0]").unwrap();
        assert_eq!(
            (driver.lib_cell.as_str(), driver.pin.as_deref()),
            ("BUFx4_ASAP7_75t_R", Some("Y"))
        );
        assert_eq!(driver.input_transition_ps, (5.0, 6.0));
        assert!(sdc.driving_cell("clk_in").is_none());
        let all = Sdc::parse(
            "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]\n",
            "a.sdc",
            1.0,
        )
        .unwrap();
        assert_eq!(
            all.driving_cell("clk_in").unwrap().lib_cell,
            "BUFx4_ASAP7_75t_R"
        );
    }

    #[test]
    fn set_units_scales_later_times() {
        let sdc = Sdc::parse(
            "set_units -time ns\ncreate_clock -name c -period 0.75 [get_ports clk]\n",
            "u.sdc",
            1.0,
        )
        .unwrap();
        assert_eq!(sdc.clocks[0].period_ps, 750.0);
    }

    /// What write_sdc prints for a broad set of constraints.
    const WRITTEN: &str = r#"current_design t
create_clock -name clk -period 500.0000 [get_ports {clk_in}]
set_clock_transition 10.0000 [get_clocks {clk}]
set_clock_uncertainty -setup 20.0000 clk
set_clock_uncertainty -hold 10.0000 clk
set_propagated_clock [get_clocks {clk}]
create_generated_clock -name clk_half -source [get_ports {clk_in}] -divide_by 2 [get_pins {u_r0/QN}]
set_propagated_clock [get_clocks {clk_half}]
set_clock_latency -source 20.0000 [get_clocks {clk}]
set_sense -type clock -stop_propagation [get_pins {u_b1/A}]
set_clock_groups -name group1 -asynchronous \
 -group [get_clocks {clk}]\
 -group [get_clocks {clk_half}]
set_input_delay 100.0000 -clock [get_clocks {clk}] -add_delay [get_ports {a}]
set_input_delay 50.0000 -clock [get_clocks {clk}] -clock_fall -add_delay [get_ports {a}]
set_output_delay 100.0000 -clock [get_clocks {clk}] -add_delay [get_ports {y}]
set_disable_timing [get_cells {u_b1}]
group_path -name io\
    -from [list [get_ports {a}]\
           [get_ports {clk_in}]]
set_multicycle_path -setup\
    -from [get_clocks {clk}]\
    -to [get_clocks {clk}] 2
set_min_delay\
    -from [get_ports {a}]\
    -to [get_ports {y}] 10.0000
set_max_delay\
    -from [get_ports {a}]\
    -to [get_ports {y}] 300.0000
set_false_path\
    -from [get_ports {a}]\
    -to [get_pins {u_r0/D}]
set_load -pin_load 4.0000 [get_ports {y}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk_in}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {a}]
set_input_transition 12.0000 [get_ports {a}]
set_case_analysis 0 [get_pins {u_b0/A}]
set_timing_derate -cell_delay -early 0.9500
set_timing_derate -net_delay -late 1.0500
set_max_transition 320.0000 [current_design]
set_max_capacitance 100.0000 [current_design]
set_max_fanout 20.0000 [current_design]

"#;

    #[test]
    fn everything_write_sdc_prints() {
        let sdc = Sdc::parse(WRITTEN, "written.sdc", 1.0).unwrap();
        assert_eq!((sdc.clocks.len(), sdc.generated.len()), (1, 1));
        assert_eq!(sdc.generated[0].source, "clk_in");
        assert_eq!(
            sdc.driving_cell("clk_in").unwrap().lib_cell,
            "BUFx4_ASAP7_75t_R"
        );
        assert_eq!(sdc.port_transition("a"), Some((12.0, 12.0)));
        assert_eq!(sdc.case_value("u_b0/A"), Some(0));
        assert_eq!(sdc.uncertainty.len(), 2);
    }

    #[test]
    fn unknown_command_names_its_line() {
        let err = Sdc::parse(
            "create_clock -period 1 [get_ports clk]\nset_bogus 1\n",
            "m.sdc",
            1.0,
        )
        .unwrap_err();
        assert!(err.to_string().contains("m.sdc:2"), "{err}");
        assert!(Sdc::parse("set_max_delay [expr 2*3] -to x\n", "m.sdc", 1.0).is_err());
    }
}
