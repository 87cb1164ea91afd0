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
    /// state condition of a conditional arc
    pub when: Option<String>,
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
    /// slew thresholds and delay threshold in percent of the swing
    pub slew_lower: f64,
    pub slew_upper: f64,
    pub output_threshold: f64,
    /// table slews times this are the slews between the thresholds
    pub slew_derate: f64,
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
            output_threshold: 50.0,
            slew_derate: 1.0,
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
            let t = if span.abs() < 1e-30 {
                0.0
            } else {
                (x - axis[k]) / span
            };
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

    /// The delay arc from a pin, the unconditional one where the library
    /// also gives arcs for particular states of the other inputs.
    pub fn arc_from(&self, related: &str) -> Option<&Arc> {
        let mut delay_arcs = self.arcs.iter().filter(|a| {
            a.related_pin == related
                && !a.timing_type.contains("clock_tree_path")
                && !is_check(&a.timing_type)
        });
        let first = delay_arcs.next()?;
        if first.when.is_none() {
            return Some(first);
        }
        Some(delay_arcs.find(|a| a.when.is_none()).unwrap_or(first))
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
        self.pins
            .iter()
            .filter(|p| p.direction == Direction::Output)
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

/// Liberty value of a simple or complex attribute.
#[derive(Clone, Debug, PartialEq)]
pub struct Attribute {
    pub name: String,
    pub values: Vec<String>,
    pub line: usize,
}

/// A Liberty group with its attributes and subgroups, in file order.
#[derive(Clone, Debug, Default, PartialEq)]
pub struct Group {
    pub kind: String,
    pub args: Vec<String>,
    pub attributes: Vec<Attribute>,
    pub groups: Vec<Group>,
    pub line: usize,
}

impl Group {
    pub fn attr(&self, name: &str) -> Option<&str> {
        self.attributes
            .iter()
            .find(|a| a.name == name)
            .and_then(|a| a.values.first())
            .map(String::as_str)
    }

    pub fn attr_values(&self, name: &str) -> Option<&[String]> {
        self.attributes
            .iter()
            .find(|a| a.name == name)
            .map(|a| a.values.as_slice())
    }

    pub fn subgroups<'a>(&'a self, kind: &'a str) -> impl Iterator<Item = &'a Group> + 'a {
        self.groups.iter().filter(move |g| g.kind == kind)
    }
}

#[derive(Clone, Debug, PartialEq)]
enum Token {
    Word(String),
    Text(String),
    Punct(char),
}

fn tokenize(text: &str, source: &str) -> Result<Vec<(Token, usize)>> {
    let bytes = text.as_bytes();
    let mut out = Vec::new();
    let mut line = 1;
    let mut i = 0;
    while i < bytes.len() {
        let c = bytes[i];
        match c {
            b'\n' => {
                line += 1;
                i += 1;
            }
            b'\\' => i += 1,
            b'/' if bytes.get(i + 1) == Some(&b'*') => {
                let start = line;
                i += 2;
                while i + 1 < bytes.len() && !(bytes[i] == b'*' && bytes[i + 1] == b'/') {
                    if bytes[i] == b'\n' {
                        line += 1;
                    }
                    i += 1;
                }
                if i + 1 >= bytes.len() {
                    return Err(Error::at(source, start, "unterminated comment"));
                }
                i += 2;
            }
            b'/' if bytes.get(i + 1) == Some(&b'/') => {
                while i < bytes.len() && bytes[i] != b'\n' {
                    i += 1;
                }
            }
            b'"' => {
                let start = line;
                i += 1;
                let from = i;
                while i < bytes.len() && bytes[i] != b'"' {
                    if bytes[i] == b'\n' {
                        line += 1;
                    }
                    i += 1;
                }
                if i >= bytes.len() {
                    return Err(Error::at(source, start, "unterminated string"));
                }
                out.push((Token::Text(text[from..i].replace("\\\n", " ")), start));
                i += 1;
            }
            b'(' | b')' | b'{' | b'}' | b':' | b';' | b',' => {
                out.push((Token::Punct(c as char), line));
                i += 1;
            }
            _ if c.is_ascii_whitespace() => i += 1,
            _ => {
                let from = i;
                while i < bytes.len() {
                    let d = bytes[i];
                    if d.is_ascii_whitespace() || b"(){}:;,\"".contains(&d) {
                        break;
                    }
                    if d == b'\\' && bytes.get(i + 1).is_some_and(|n| n.is_ascii_whitespace()) {
                        break;
                    }
                    i += 1;
                }
                out.push((Token::Word(text[from..i].to_string()), line));
            }
        }
    }
    Ok(out)
}

struct GroupParser<'a> {
    tokens: Vec<(Token, usize)>,
    pos: usize,
    source: &'a str,
}

impl GroupParser<'_> {
    fn line(&self) -> usize {
        self.tokens
            .get(self.pos)
            .or_else(|| self.tokens.last())
            .map_or(0, |(_, l)| *l)
    }

    fn error(&self, message: impl std::fmt::Display) -> Error {
        Error::at(self.source, self.line(), message)
    }

    fn next(&mut self) -> Result<Token> {
        let t = self
            .tokens
            .get(self.pos)
            .map(|(t, _)| t.clone())
            .ok_or_else(|| Error::input(format!("{}: unexpected end of file", self.source)))?;
        self.pos += 1;
        Ok(t)
    }

    fn peek(&self) -> Option<&Token> {
        self.tokens.get(self.pos).map(|(t, _)| t)
    }

    fn args(&mut self) -> Result<Vec<String>> {
        let mut args = Vec::new();
        loop {
            match self.next()? {
                Token::Punct(')') => return Ok(args),
                Token::Punct(',') => {}
                Token::Word(w) | Token::Text(w) => args.push(w),
                Token::Punct(c) => return Err(self.error(format!("unexpected {c:?} in arguments"))),
            }
        }
    }

    /// Statements of a group body up to its closing brace.
    fn body(&mut self, group: &mut Group, top: bool) -> Result<()> {
        loop {
            let line = self.line();
            let name = match self.next() {
                Ok(Token::Word(w)) => w,
                Ok(Token::Punct('}')) if !top => return Ok(()),
                Ok(Token::Punct(';')) => continue,
                Ok(other) => {
                    return Err(Error::at(
                        self.source,
                        line,
                        format!("unexpected {other:?}"),
                    ))
                }
                Err(e) => {
                    if top {
                        return Ok(());
                    }
                    return Err(e);
                }
            };
            match self.next()? {
                Token::Punct(':') => {
                    let mut values = Vec::new();
                    loop {
                        match self.peek() {
                            Some(Token::Punct(';')) => {
                                self.pos += 1;
                                break;
                            }
                            Some(Token::Punct('}')) | None => break,
                            Some(Token::Word(_)) | Some(Token::Text(_)) => {
                                let next_line = self.tokens[self.pos].1;
                                if next_line != line && !values.is_empty() {
                                    break;
                                }
                                if let Token::Word(w) | Token::Text(w) = self.next()? {
                                    values.push(w);
                                }
                            }
                            Some(Token::Punct(c)) => {
                                let c = *c;
                                return Err(
                                    self.error(format!("attribute {name}: unexpected {c:?}"))
                                );
                            }
                        }
                    }
                    group.attributes.push(Attribute { name, values, line });
                }
                Token::Punct('(') => {
                    let args = self.args()?;
                    match self.peek() {
                        Some(Token::Punct('{')) => {
                            self.pos += 1;
                            let mut child = Group {
                                kind: name,
                                args,
                                line,
                                ..Group::default()
                            };
                            self.body(&mut child, false)?;
                            group.groups.push(child);
                        }
                        Some(Token::Punct(';')) => {
                            self.pos += 1;
                            group.attributes.push(Attribute {
                                name,
                                values: args,
                                line,
                            });
                        }
                        _ => group.attributes.push(Attribute {
                            name,
                            values: args,
                            line,
                        }),
                    }
                }
                other => {
                    return Err(Error::at(
                        self.source,
                        line,
                        format!("{name}: unexpected {other:?}"),
                    ))
                }
            }
        }
    }
}

/// Parses a Liberty file into its top groups.
pub fn parse_groups(text: &str, source: &str) -> Result<Vec<Group>> {
    let tokens = tokenize(text, source)?;
    let mut parser = GroupParser {
        tokens,
        pos: 0,
        source,
    };
    let mut top = Group::default();
    parser.body(&mut top, true)?;
    Ok(top.groups)
}

/// Copy of a Liberty text with the groups `cell (NAME) { ... }` of the
/// library level whose NAME fails `keep` reduced to their line breaks.
fn blank_cells(text: &str, keep: impl Fn(&str) -> bool) -> String {
    let bytes = text.as_bytes();
    let mut out = String::with_capacity(text.len());
    let mut depth = 0usize;
    let mut copied = 0;
    let mut i = 0;
    while i < bytes.len() {
        match bytes[i] {
            b'"' => {
                i += 1;
                while i < bytes.len() && bytes[i] != b'"' {
                    i += 1;
                }
                i += 1;
            }
            b'/' if bytes.get(i + 1) == Some(&b'*') => {
                i += 2;
                while i + 1 < bytes.len() && !(bytes[i] == b'*' && bytes[i + 1] == b'/') {
                    i += 1;
                }
                i += 2;
            }
            b'{' => {
                depth += 1;
                i += 1;
            }
            b'}' => {
                depth = depth.saturating_sub(1);
                i += 1;
            }
            b'c' if depth == 1
                && text[i..].starts_with("cell")
                && (i == 0 || !(bytes[i - 1].is_ascii_alphanumeric() || bytes[i - 1] == b'_')) =>
            {
                // cell ( NAME ) {
                let mut j = i + 4;
                while j < bytes.len() && bytes[j].is_ascii_whitespace() {
                    j += 1;
                }
                if bytes.get(j) != Some(&b'(') {
                    i += 4;
                    continue;
                }
                let close = match text[j..].find(')') {
                    Some(k) => j + k,
                    None => break,
                };
                let name = text[j + 1..close].trim().trim_matches('"').trim();
                let mut k = close + 1;
                while k < bytes.len() && bytes[k].is_ascii_whitespace() {
                    k += 1;
                }
                if bytes.get(k) != Some(&b'{') || keep(name) {
                    i = close + 1;
                    continue;
                }

                // skip the body to its closing brace
                let mut level = 0usize;
                let mut end = k;
                while end < bytes.len() {
                    match bytes[end] {
                        b'"' => {
                            end += 1;
                            while end < bytes.len() && bytes[end] != b'"' {
                                end += 1;
                            }
                        }
                        b'{' => level += 1,
                        b'}' => {
                            level -= 1;
                            if level == 0 {
                                break;
                            }
                        }
                        _ => {}
                    }
                    end += 1;
                }
                out.push_str(&text[copied..i]);
                let end = (end + 1).min(bytes.len());
                out.extend(text[i..end].bytes().filter(|b| *b == b'\n').map(|_| '\n'));
                copied = end;
                i = end;
            }
            _ => i += 1,
        }
    }
    out.push_str(&text[copied..]);
    out
}

fn unit_scale(text: &str, base: &[(&str, f64)], object: &str) -> Result<f64> {
    let t = text.trim().to_ascii_lowercase();
    for (suffix, factor) in base {
        if let Some(number) = t.strip_suffix(suffix) {
            let n: f64 = if number.trim().is_empty() {
                1.0
            } else {
                number
                    .trim()
                    .parse()
                    .map_err(|_| Error::input(format!("{object}: bad unit {text}")))?
            };
            return Ok(n * factor);
        }
    }
    Err(Error::input(format!("{object}: unsupported unit {text}")))
}

fn numbers(text: &str, object: &str) -> Result<Vec<f64>> {
    text.split(|c: char| c == ',' || c.is_whitespace())
        .filter(|s| !s.is_empty())
        .map(|s| {
            s.parse::<f64>()
                .map_err(|_| Error::input(format!("{object}: {s} is not a number")))
        })
        .collect()
}

#[derive(Clone, Debug, Default)]
struct Template {
    /// true when variable_1 is the load
    load_first: bool,
    index_1: Vec<f64>,
    index_2: Vec<f64>,
    one_load: bool,
}

struct Scales {
    time: f64,
    cap: f64,
}

fn read_table(
    group: &Group,
    templates: &HashMap<String, Template>,
    scales: &Scales,
    object: &str,
) -> Result<Table> {
    let here = format!("{object} {}", group.kind);
    let name = group.args.first().map(String::as_str).unwrap_or("");
    let template = if name == "scalar" || name.is_empty() {
        Template::default()
    } else {
        templates
            .get(name)
            .cloned()
            .ok_or_else(|| Error::at("", group.line, format!("{here}: unknown template {name}")))?
    };
    let index = |key: &str, fallback: &Vec<f64>| -> Result<Vec<f64>> {
        match group.attr_values(key) {
            Some(v) => numbers(&v.join(","), &here),
            None => Ok(fallback.clone()),
        }
    };
    let index_1 = index("index_1", &template.index_1)?;
    let index_2 = index("index_2", &template.index_2)?;
    let rows: Vec<Vec<f64>> = group
        .attr_values("values")
        .ok_or_else(|| Error::input(format!("{here}: no values")))?
        .iter()
        .map(|row| numbers(row, &here))
        .collect::<Result<_>>()?;
    let flat: Vec<f64> = rows.iter().flatten().copied().collect();
    let (n1, n2) = (index_1.len().max(1), index_2.len().max(1));
    if flat.len() != n1 * n2 {
        return Err(Error::input(format!(
            "{here}: {} values for a {n1} x {n2} table",
            flat.len()
        )));
    }
    let grid: Vec<Vec<f64>> = flat
        .chunks(n2)
        .map(|r| r.iter().map(|v| v * scales.time).collect())
        .collect();
    let (slew_axis, load_axis, values) = if template.load_first {
        // transpose to slew by load
        let mut t = vec![vec![0.0; n1]; n2];
        for (i, row) in grid.iter().enumerate() {
            for (j, v) in row.iter().enumerate() {
                t[j][i] = *v;
            }
        }
        (index_2.clone(), index_1.clone(), t)
    } else if template.one_load {
        (
            vec![0.0],
            index_1.clone(),
            grid.concat().chunks(n1 * n2).map(|r| r.to_vec()).collect(),
        )
    } else {
        (index_1.clone(), index_2.clone(), grid)
    };
    let (slew_scale, load_scale) = (scales.time, scales.cap);
    Ok(Table {
        slew: if template.one_load {
            slew_axis
        } else {
            slew_axis.iter().map(|v| v * slew_scale).collect()
        },
        load: load_axis.iter().map(|v| v * load_scale).collect(),
        values,
    })
}

impl Library {
    pub fn parse(text: &str, source: &str) -> Result<Library> {
        let groups = parse_groups(text, source)?;
        let top = groups
            .iter()
            .find(|g| g.kind == "library")
            .ok_or_else(|| Error::input(format!("{source}: no library group")))?;
        let mut library = Library {
            name: top.args.first().cloned().unwrap_or_default(),
            ..Library::default()
        };
        let object = format!("{source}: library {}", library.name);
        if let Some(t) = top.attr("time_unit") {
            library.time_scale =
                unit_scale(t, &[("ps", 1.0), ("ns", 1000.0), ("us", 1e6)], &object)?;
        }
        if let Some(v) = top.attr_values("capacitive_load_unit") {
            let n: f64 = v.first().and_then(|x| x.parse().ok()).unwrap_or(1.0);
            let unit = v.get(1).map(|u| u.to_ascii_lowercase()).unwrap_or_default();
            library.cap_scale = n * match unit.as_str() {
                "ff" => 1.0,
                "pf" => 1000.0,
                _ => {
                    return Err(Error::input(format!(
                        "{object}: unsupported capacitive_load_unit {unit}"
                    )))
                }
            };
        }
        if let Some(r) = top.attr("pulling_resistance_unit") {
            library.res_scale = unit_scale(r, &[("kohm", 1.0), ("ohm", 0.001)], &object)?;
        }
        if let Some(v) = top.attr("slew_lower_threshold_pct_rise") {
            library.slew_lower = v.parse().unwrap_or(10.0);
        }
        if let Some(v) = top.attr("slew_upper_threshold_pct_rise") {
            library.slew_upper = v.parse().unwrap_or(90.0);
        }
        if let Some(v) = top.attr("output_threshold_pct_rise") {
            library.output_threshold = v.parse().unwrap_or(50.0);
        }
        if let Some(v) = top.attr("slew_derate_from_library") {
            library.slew_derate = v.parse().unwrap_or(1.0);
        }
        let scales = Scales {
            time: library.time_scale,
            cap: library.cap_scale,
        };
        if let Some(v) = top.attr("default_max_transition") {
            library.default_max_transition = v.parse::<f64>().ok().map(|x| x * scales.time);
        }

        // table templates
        let mut templates = HashMap::new();
        for g in top.groups.iter().filter(|g| g.kind.ends_with("_template")) {
            let name = g.args.first().cloned().unwrap_or_default();
            let v1 = g.attr("variable_1").unwrap_or("");
            let v2 = g.attr("variable_2");
            let mut t = Template {
                load_first: v1.contains("capacitance") && v2.is_some(),
                one_load: v1.contains("capacitance") && v2.is_none(),
                ..Template::default()
            };
            if let Some(i) = g.attr_values("index_1") {
                t.index_1 = numbers(&i.join(","), &format!("{object} template {name}"))?;
            }
            if let Some(i) = g.attr_values("index_2") {
                t.index_2 = numbers(&i.join(","), &format!("{object} template {name}"))?;
            }
            templates.insert(name, t);
        }

        for g in top.subgroups("cell") {
            let name = g.args.first().cloned().unwrap_or_default();
            let cell_object = format!("{source}:{}: cell {name}", g.line);
            let mut cell = Cell {
                name: name.clone(),
                area: g.attr("area").and_then(|a| a.parse().ok()).unwrap_or(0.0),
                pins: Vec::new(),
            };
            let mut pin_groups: Vec<&Group> = g.subgroups("pin").collect();
            for bus in g
                .groups
                .iter()
                .filter(|b| b.kind == "bus" || b.kind == "bundle")
            {
                pin_groups.push(bus);
                pin_groups.extend(bus.subgroups("pin"));
            }
            for pg in pin_groups {
                for pin_name in &pg.args {
                    cell.pins
                        .push(read_pin(pg, pin_name, &templates, &scales, &cell_object)?);
                }
            }
            library.cells.insert(name, cell);
        }
        Ok(library)
    }

    pub fn read(path: &std::path::Path) -> Result<Library> {
        let text = std::fs::read_to_string(path)
            .map_err(|e| Error::input(format!("{}: {e}", path.display())))?;
        Library::parse(&text, &path.display().to_string())
    }

    /// Reads only the cells for which `keep` holds. The other cells'
    /// bodies are blanked before parsing, keeping their line breaks, so
    /// line numbers in errors stay those of the file.
    pub fn read_cells(path: &std::path::Path, keep: impl Fn(&str) -> bool) -> Result<Library> {
        let text = std::fs::read_to_string(path)
            .map_err(|e| Error::input(format!("{}: {e}", path.display())))?;
        Library::parse(&blank_cells(&text, keep), &path.display().to_string())
    }

    /// Adds the cells of another library of the same corner.
    pub fn merge(&mut self, other: Library) {
        if self.name.is_empty() {
            self.name = other.name.clone();
            self.slew_lower = other.slew_lower;
            self.slew_upper = other.slew_upper;
            self.output_threshold = other.output_threshold;
            self.slew_derate = other.slew_derate;
            self.default_max_transition = other.default_max_transition;
        }
        self.cells.extend(other.cells);
    }
}

fn read_pin(
    g: &Group,
    name: &str,
    templates: &HashMap<String, Template>,
    scales: &Scales,
    object: &str,
) -> Result<Pin> {
    let here = format!("{object} pin {name}");
    let number = |key: &str| -> Result<Option<f64>> {
        match g.attr(key) {
            None => Ok(None),
            Some(v) => v
                .parse::<f64>()
                .map(Some)
                .map_err(|_| Error::input(format!("{here}: {key} {v} is not a number"))),
        }
    };
    let direction = match g.attr("direction") {
        Some("input") => Direction::Input,
        Some("output") => Direction::Output,
        Some("inout") => Direction::Inout,
        _ => Direction::Internal,
    };
    let cap = scales.cap;
    let mut pin = Pin {
        name: name.to_string(),
        direction,
        capacitance: number("capacitance")?.unwrap_or(0.0) * cap,
        rise_capacitance: number("rise_capacitance")?.map(|v| v * cap),
        fall_capacitance: number("fall_capacitance")?.map(|v| v * cap),
        max_capacitance: number("max_capacitance")?.map(|v| v * cap),
        max_transition: number("max_transition")?.map(|v| v * scales.time),
        clock: g.attr("clock") == Some("true"),
        arcs: Vec::new(),
    };
    for t in g.subgroups("timing") {
        let table = |kind: &str| -> Result<Option<Table>> {
            t.subgroups(kind)
                .next()
                .map(|tg| read_table(tg, templates, scales, &here))
                .transpose()
        };
        let arc = Arc {
            related_pin: String::new(),
            timing_type: t.attr("timing_type").unwrap_or("combinational").to_string(),
            timing_sense: t.attr("timing_sense").unwrap_or("").to_string(),
            when: t.attr("when").map(str::to_string),
            cell_rise: table("cell_rise")?,
            cell_fall: table("cell_fall")?,
            rise_transition: table("rise_transition")?,
            fall_transition: table("fall_transition")?,
        };
        let related: Vec<&str> = t
            .attr("related_pin")
            .unwrap_or("")
            .split_whitespace()
            .collect();
        if related.is_empty() {
            pin.arcs.push(arc);
        } else {
            for r in related {
                pin.arcs.push(Arc {
                    related_pin: r.to_string(),
                    ..arc.clone()
                });
            }
        }
    }
    Ok(pin)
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

#[cfg(test)]
mod parse_tests {
    use super::*;

    const LIB: &str = r#"
/* two cells in a nanosecond library */
library (small) {
  time_unit : "1ns";
  capacitive_load_unit (1, pf);
  slew_lower_threshold_pct_rise : 20;
  slew_upper_threshold_pct_rise : 80;
  default_max_transition : 0.32;
  lu_table_template (load_first) {
    variable_1 : total_output_net_capacitance;
    variable_2 : input_net_transition;
    index_1 ("0.001, 0.002");
    index_2 ("0.01, 0.02, 0.04");
  }
  lu_table_template (slew_only) {
    variable_1 : input_net_transition;
    index_1 ("0.01, 0.16");
  }
  cell (INV) {
    area : 0.05;
    pin (A) { direction : input; capacitance : 0.0005; rise_capacitance : 0.0006; }
    pin (Y) {
      direction : output;
      max_capacitance : 0.04;
      timing () {
        related_pin : "A";
        timing_sense : negative_unate;
        when : "B";
        cell_rise (scalar) { values ("0.5"); }
      }
      timing () {
        related_pin : "A";
        timing_sense : negative_unate;
        cell_rise (load_first) {
          values ("0.010, 0.011, 0.012", \
                  "0.020, 0.021, 0.022");
        }
      }
    }
  }
  cell (tile) {
    bus (s_data) { bus_type : d8; direction : input; capacitance : 0.0004; }
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.0019;
      timing () {
        timing_type : max_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (slow_only) { values ("0.100, 0.130"); }
      }
    }
  }
}
"#;

    #[test]
    fn units_templates_and_tree_path_arcs() {
        let lib = Library::parse(&LIB.replace("slow_only", "slew_only"), "small.lib").unwrap();
        assert_eq!((lib.time_scale, lib.cap_scale), (1000.0, 1000.0));
        assert_eq!((lib.slew_lower, lib.slew_upper), (20.0, 80.0));
        assert_eq!(lib.default_max_transition, Some(320.0));
        let inv = lib.cell("INV").unwrap();
        assert!((inv.pin("A").unwrap().cap() - 0.6).abs() < 1e-9);
        let rise = inv
            .pin("Y")
            .unwrap()
            .arc_from("A")
            .unwrap()
            .cell_rise
            .as_ref()
            .unwrap();
        // transposed to slew by load, in ps and fF
        assert_eq!(rise.slew, vec![10.0, 20.0, 40.0]);
        assert_eq!(rise.load, vec![1.0, 2.0]);
        assert!((rise.lookup(20.0, 2.0) - 21.0).abs() < 1e-9);
        let tile = lib.cell("tile").unwrap();
        assert!(tile.pin("s_data").is_some());
        let clk = tile.pin("clk").unwrap();
        assert!(clk.clock && clk.arc_from("").is_none());
        let path = clk.arc_of_type("", "max_clock_tree_path").unwrap();
        assert!((path.cell_rise.as_ref().unwrap().lookup(85.0, 0.0) - 115.0).abs() < 1e-9);
    }

    #[test]
    fn unwanted_cells_are_skipped_with_their_lines() {
        let text = LIB.replace("slow_only", "slew_only");
        let kept = blank_cells(&text, |name| name != "INV");
        assert_eq!(kept.lines().count(), text.lines().count());
        let lib = Library::parse(&kept, "small.lib").unwrap();
        assert!(lib.cells.contains_key("tile") && !lib.cells.contains_key("INV"));
        let broken = text.replace("clock : true;", "clock true;");
        let err =
            Library::parse(&blank_cells(&broken, |name| name != "INV"), "small.lib").unwrap_err();
        let line = broken
            .lines()
            .position(|l| l.contains("clock true"))
            .unwrap()
            + 1;
        assert!(
            err.to_string().contains(&format!("small.lib:{line}")),
            "{err}"
        );
    }

    #[test]
    fn errors_name_the_line() {
        let err = Library::parse(LIB, "small.lib").unwrap_err();
        assert!(err.to_string().contains("slow_only"), "{err}");
        let broken = LIB.replace("area : 0.05;", "area 0.05;");
        let err = Library::parse(&broken, "small.lib").unwrap_err();
        assert!(err.to_string().contains("small.lib:20"), "{err}");
    }
}
