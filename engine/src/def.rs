use crate::geom::{Orient, Point, Rect};
use crate::{Error, Result};

#[derive(Clone, Copy, Debug, PartialEq, Eq)]
pub enum Status {
    Unplaced,
    Placed,
    Fixed,
    Cover,
}

#[derive(Clone, Debug, PartialEq)]
pub struct Row {
    pub name: String,
    pub site: String,
    pub origin: Point,
    pub orient: Orient,
    pub num_x: usize,
    pub num_y: usize,
    pub step_x: i64,
    pub step_y: i64,
}

#[derive(Clone, Debug, PartialEq)]
pub struct Tracks {
    /// 'X' tracks are vertical lines at x = start + k * step
    pub axis: char,
    pub start: i64,
    pub num: usize,
    pub step: i64,
    pub layers: Vec<String>,
}

#[derive(Clone, Debug, PartialEq)]
pub struct GcellGrid {
    pub axis: char,
    pub start: i64,
    pub num: usize,
    pub step: i64,
}

#[derive(Clone, Debug, PartialEq)]
pub struct Component {
    pub name: String,
    pub master: String,
    pub status: Status,
    pub location: Point,
    pub orient: Orient,
    /// placement halo (left, bottom, right, top)
    pub halo: Option<[i64; 4]>,
    pub line: usize,
}

#[derive(Clone, Debug, PartialEq)]
pub struct DefPin {
    pub name: String,
    pub net: String,
    pub direction: String,
    pub usage: String,
    pub status: Status,
    pub location: Point,
    pub orient: Orient,
    /// shapes on the die as (layer, rect)
    pub shapes: Vec<(String, Rect)>,
    pub line: usize,
}

#[derive(Clone, Copy, Debug, PartialEq, Eq)]
pub enum BlockageKind {
    Placement,
    Routing,
}

#[derive(Clone, Debug, PartialEq)]
pub struct Blockage {
    pub kind: BlockageKind,
    pub layer: Option<String>,
    pub component: Option<String>,
    pub rects: Vec<Rect>,
    pub line: usize,
}

/// A routed segment or a via of a net, on the die.
#[derive(Clone, Debug, PartialEq)]
pub enum Shape {
    Segment {
        layer: String,
        width: i64,
        from: Point,
        to: Point,
    },
    Via {
        name: String,
        at: Point,
    },
    Rect {
        layer: String,
        rect: Rect,
    },
}

#[derive(Clone, Debug, PartialEq)]
pub struct Net {
    pub name: String,
    pub usage: String,
    /// (inst, pin), inst `PIN` for a top-level port
    pub connections: Vec<(String, String)>,
    pub shapes: Vec<Shape>,
    pub line: usize,
}

#[derive(Clone, Debug, Default, PartialEq)]
pub struct Def {
    pub design: String,
    pub dbu_per_um: i64,
    pub die: Rect,
    pub rows: Vec<Row>,
    pub tracks: Vec<Tracks>,
    pub gcell_grid: Vec<GcellGrid>,
    pub components: Vec<Component>,
    pub pins: Vec<DefPin>,
    pub blockages: Vec<Blockage>,
    pub special_nets: Vec<Net>,
    pub nets: Vec<Net>,
}

impl Def {
    pub fn component(&self, name: &str) -> Option<&Component> {
        self.components.iter().find(|c| c.name == name)
    }

    pub fn pin(&self, name: &str) -> Option<&DefPin> {
        self.pins.iter().find(|p| p.name == name)
    }

    pub fn net(&self, name: &str) -> Option<&Net> {
        self.nets.iter().find(|n| n.name == name)
    }
}

/// Whitespace-separated tokens with their line numbers. Quoted strings are
/// one token with the quotes kept, `#` starts a comment, and a `;` glued to
/// a word is split off.
#[derive(Clone, Debug)]
pub struct Tokens {
    pub source: String,
    items: Vec<(String, usize)>,
    pos: usize,
}

impl Tokens {
    pub fn new(text: &str, source: &str) -> Tokens {
        let mut items = Vec::new();
        let bytes = text.as_bytes();
        let mut line = 1;
        let mut i = 0;
        while i < bytes.len() {
            let c = bytes[i];
            if c == b'\n' {
                line += 1;
                i += 1;
                continue;
            }
            if c.is_ascii_whitespace() {
                i += 1;
                continue;
            }
            if c == b'#' {
                while i < bytes.len() && bytes[i] != b'\n' {
                    i += 1;
                }
                continue;
            }
            let start = i;
            let start_line = line;
            if c == b'"' {
                // strings may run over several lines
                i += 1;
                while i < bytes.len() && bytes[i] != b'"' {
                    if bytes[i] == b'\n' {
                        line += 1;
                    }
                    i += 1;
                }
                i = (i + 1).min(bytes.len());
                items.push((text[start..i].to_string(), start_line));
                continue;
            }
            while i < bytes.len() && !bytes[i].is_ascii_whitespace() {
                i += 1;
            }
            let word = &text[start..i];
            if word.len() > 1 && word.ends_with(';') && !word.ends_with("\\;") {
                items.push((word[..word.len() - 1].to_string(), start_line));
                items.push((";".to_string(), start_line));
            } else {
                items.push((word.to_string(), start_line));
            }
        }
        Tokens {
            source: source.to_string(),
            items,
            pos: 0,
        }
    }

    pub fn at_end(&self) -> bool {
        self.pos >= self.items.len()
    }

    pub fn line(&self) -> usize {
        self.items
            .get(self.pos)
            .or_else(|| self.items.last())
            .map_or(0, |(_, l)| *l)
    }

    pub fn peek(&self) -> Option<&str> {
        self.items.get(self.pos).map(|(t, _)| t.as_str())
    }

    pub fn peek_at(&self, ahead: usize) -> Option<&str> {
        self.items.get(self.pos + ahead).map(|(t, _)| t.as_str())
    }

    pub fn error(&self, message: impl std::fmt::Display) -> Error {
        Error::at(&self.source, self.line(), message)
    }

    #[allow(clippy::should_implement_trait)]
    pub fn next(&mut self) -> Result<String> {
        match self.items.get(self.pos) {
            Some((t, _)) => {
                self.pos += 1;
                Ok(t.clone())
            }
            None => Err(Error::input(format!(
                "{}: unexpected end of file",
                self.source
            ))),
        }
    }

    pub fn expect(&mut self, word: &str) -> Result<()> {
        let line = self.line();
        let t = self.next()?;
        if t == word {
            Ok(())
        } else {
            Err(Error::at(
                &self.source,
                line,
                format!("expected {word}, found {t}"),
            ))
        }
    }

    pub fn accept(&mut self, word: &str) -> bool {
        if self.peek() == Some(word) {
            self.pos += 1;
            true
        } else {
            false
        }
    }

    pub fn number(&mut self) -> Result<f64> {
        let line = self.line();
        let t = self.next()?;
        t.parse::<f64>()
            .map_err(|_| Error::at(&self.source, line, format!("expected a number, found {t}")))
    }

    pub fn int(&mut self) -> Result<i64> {
        let line = self.line();
        let t = self.next()?;
        t.parse::<i64>()
            .or_else(|_| {
                t.parse::<f64>()
                    .ok()
                    .filter(|v| v.fract() == 0.0)
                    .map(|v| v as i64)
                    .ok_or(())
            })
            .map_err(|_| {
                Error::at(
                    &self.source,
                    line,
                    format!("expected an integer, found {t}"),
                )
            })
    }

    /// Skips to just after the next `;`.
    pub fn skip_statement(&mut self) -> Result<()> {
        loop {
            if self.next()? == ";" {
                return Ok(());
            }
        }
    }

    /// Skips to just after `END name`.
    pub fn skip_block(&mut self, name: &str) -> Result<()> {
        let line = self.line();
        while !self.at_end() {
            if self.peek() == Some("END") && self.peek_at(1) == Some(name) {
                self.pos += 2;
                return Ok(());
            }
            self.pos += 1;
        }
        Err(Error::at(
            &self.source,
            line,
            format!("no END {name} for this block"),
        ))
    }
}

/// DEF escapes characters of a name with a backslash (`a\\[0\\]`); the timer's
/// names, which the rest of the bundle uses, carry none.
pub fn unescape(name: &str) -> String {
    let mut out = String::with_capacity(name.len());
    let mut chars = name.chars();
    while let Some(c) = chars.next() {
        if c == '\\' {
            if let Some(next) = chars.next() {
                out.push(next);
            }
        } else {
            out.push(c);
        }
    }
    out
}

/// Applies a DEF orientation of a pin or via, all eight allowed, to an
/// offset from its placement point.
fn orient_offset(orient: &str, x: i64, y: i64) -> Option<(i64, i64)> {
    Some(match orient {
        "N" => (x, y),
        "W" => (-y, x),
        "S" => (-x, -y),
        "E" => (y, -x),
        "FN" => (-x, y),
        "FW" => (y, x),
        "FS" => (x, -y),
        "FE" => (-y, -x),
        _ => return None,
    })
}

fn status_of(word: &str) -> Option<Status> {
    match word {
        "PLACED" => Some(Status::Placed),
        "FIXED" => Some(Status::Fixed),
        "COVER" => Some(Status::Cover),
        "UNPLACED" => Some(Status::Unplaced),
        _ => None,
    }
}

struct Parser {
    t: Tokens,
    def: Def,
}

impl Parser {
    fn point(&mut self) -> Result<Point> {
        self.t.expect("(")?;
        let x = self.t.int()?;
        let y = self.t.int()?;
        self.t.expect(")")?;
        Ok(Point::new(x, y))
    }

    fn rect(&mut self) -> Result<Rect> {
        let a = self.point()?;
        let b = self.point()?;
        Ok(Rect::from_points(a, b))
    }

    /// Route point with `*` for a repeated coordinate and an optional
    /// extension value.
    fn route_point(&mut self, last: Option<Point>) -> Result<Point> {
        self.t.expect("(")?;
        let coordinate = |t: &mut Tokens, previous: Option<i64>| -> Result<i64> {
            if t.peek() == Some("*") {
                t.next()?;
                previous.ok_or_else(|| t.error("* with no previous point"))
            } else {
                t.int()
            }
        };
        let x = coordinate(&mut self.t, last.map(|p| p.x))?;
        let y = coordinate(&mut self.t, last.map(|p| p.y))?;
        if self.t.peek() != Some(")") {
            self.t.int()?;
        }
        self.t.expect(")")?;
        Ok(Point::new(x, y))
    }

    fn count_header(&mut self) -> Result<()> {
        self.t.int()?;
        self.t.expect(";")
    }

    fn parse(mut self) -> Result<Def> {
        while !self.t.at_end() {
            let line = self.t.line();
            let keyword = self.t.next()?;
            match keyword.as_str() {
                "VERSION" | "DIVIDERCHAR" | "BUSBITCHARS" | "TECHNOLOGY" | "HISTORY"
                | "COMPONENTMASKSHIFT" => self.t.skip_statement()?,
                "DESIGN" => {
                    self.def.design = self.t.next()?;
                    self.t.expect(";")?;
                }
                "UNITS" => {
                    self.t.expect("DISTANCE")?;
                    self.t.expect("MICRONS")?;
                    self.def.dbu_per_um = self.t.int()?;
                    self.t.expect(";")?;
                }
                "DIEAREA" => {
                    let mut points = Vec::new();
                    while self.t.peek() == Some("(") {
                        points.push(self.point()?);
                    }
                    self.t.expect(";")?;
                    if points.len() < 2 {
                        return Err(Error::at(&self.t.source, line, "DIEAREA needs two points"));
                    }
                    let mut die = Rect::from_points(points[0], points[1]);
                    for p in &points[2..] {
                        die = die.union(&Rect::from_points(*p, *p));
                    }
                    self.def.die = die;
                }
                "ROW" => self.row()?,
                "TRACKS" => self.tracks()?,
                "GCELLGRID" => {
                    let axis = self.axis()?;
                    let start = self.t.int()?;
                    self.t.expect("DO")?;
                    let num = self.t.int()? as usize;
                    self.t.expect("STEP")?;
                    let step = self.t.int()?;
                    self.t.expect(";")?;
                    self.def.gcell_grid.push(GcellGrid {
                        axis,
                        start,
                        num,
                        step,
                    });
                }
                "PROPERTYDEFINITIONS"
                | "VIAS"
                | "NONDEFAULTRULES"
                | "REGIONS"
                | "GROUPS"
                | "SCANCHAINS"
                | "FILLS"
                | "STYLES"
                | "PINPROPERTIES"
                | "SLOTS" => self.t.skip_block(&keyword)?,
                "COMPONENTS" => self.components()?,
                "PINS" => self.pins()?,
                "BLOCKAGES" => self.blockages()?,
                "SPECIALNETS" => self.nets(true)?,
                "NETS" => self.nets(false)?,
                "END" => {
                    self.t.expect("DESIGN")?;
                    if !self.t.at_end() {
                        return Err(self.t.error("text after END DESIGN"));
                    }
                    break;
                }
                other => {
                    return Err(Error::at(
                        &self.t.source,
                        line,
                        format!("unsupported DEF statement {other}"),
                    ))
                }
            }
        }
        if self.def.dbu_per_um == 0 {
            return Err(Error::input(format!(
                "{}: no UNITS DISTANCE MICRONS",
                self.t.source
            )));
        }
        Ok(self.def)
    }

    fn axis(&mut self) -> Result<char> {
        match self.t.next()?.as_str() {
            "X" => Ok('X'),
            "Y" => Ok('Y'),
            other => Err(self.t.error(format!("expected X or Y, found {other}"))),
        }
    }

    fn row(&mut self) -> Result<()> {
        let name = self.t.next()?;
        let site = self.t.next()?;
        let x = self.t.int()?;
        let y = self.t.int()?;
        let orient_word = self.t.next()?;
        let orient = Orient::parse(&orient_word, &format!("row {name}"))
            .map_err(|e| self.t.error(e.message()))?;
        let (mut num_x, mut num_y, mut step_x, mut step_y) = (1, 1, 0, 0);
        if self.t.accept("DO") {
            num_x = self.t.int()? as usize;
            self.t.expect("BY")?;
            num_y = self.t.int()? as usize;
            if self.t.accept("STEP") {
                step_x = self.t.int()?;
                step_y = self.t.int()?;
            }
        }
        while self.t.peek() == Some("+") {
            self.t.next()?;
            self.t.expect("PROPERTY")?;
            self.t.next()?;
            self.t.next()?;
        }
        self.t.expect(";")?;
        self.def.rows.push(Row {
            name,
            site,
            origin: Point::new(x, y),
            orient,
            num_x,
            num_y,
            step_x,
            step_y,
        });
        Ok(())
    }

    fn tracks(&mut self) -> Result<()> {
        let axis = self.axis()?;
        let start = self.t.int()?;
        self.t.expect("DO")?;
        let num = self.t.int()? as usize;
        self.t.expect("STEP")?;
        let step = self.t.int()?;
        if self.t.accept("MASK") {
            self.t.next()?;
            self.t.accept("SAMEMASK");
        }
        let mut layers = Vec::new();
        if self.t.accept("LAYER") {
            while self.t.peek() != Some(";") {
                layers.push(self.t.next()?);
            }
        }
        self.t.expect(";")?;
        self.def.tracks.push(Tracks {
            axis,
            start,
            num,
            step,
            layers,
        });
        Ok(())
    }

    fn components(&mut self) -> Result<()> {
        self.count_header()?;
        loop {
            let line = self.t.line();
            match self.t.next()?.as_str() {
                "-" => {}
                "END" => {
                    self.t.expect("COMPONENTS")?;
                    return Ok(());
                }
                other => {
                    return Err(Error::at(
                        &self.t.source,
                        line,
                        format!("expected - or END COMPONENTS, found {other}"),
                    ))
                }
            }
            let name = unescape(&self.t.next()?);
            let master = self.t.next()?;
            let mut component = Component {
                name,
                master,
                status: Status::Unplaced,
                location: Point::default(),
                orient: Orient::N,
                halo: None,
                line,
            };
            while self.t.peek() != Some(";") {
                self.t.expect("+")?;
                let option = self.t.next()?;
                if let Some(status) = status_of(&option) {
                    component.status = status;
                    if status != Status::Unplaced || self.t.peek() == Some("(") {
                        component.location = self.point()?;
                        let word = self.t.next()?;
                        component.orient =
                            Orient::parse(&word, &format!("component {}", component.name))
                                .map_err(|e| self.t.error(e.message()))?;
                    }
                    continue;
                }
                match option.as_str() {
                    "SOURCE" | "WEIGHT" | "REGION" | "EEQMASTER" | "MASKSHIFT" => {
                        self.t.next()?;
                    }
                    "HALO" => {
                        self.t.accept("SOFT");
                        let mut halo = [0; 4];
                        for side in &mut halo {
                            *side = self.t.int()?;
                        }
                        component.halo = Some(halo);
                    }
                    "ROUTEHALO" => {
                        self.t.int()?;
                        self.t.next()?;
                        self.t.next()?;
                    }
                    "PROPERTY" => {
                        self.t.next()?;
                        self.t.next()?;
                    }
                    other => {
                        return Err(self.t.error(format!(
                            "component {}: unsupported option + {other}",
                            component.name
                        )))
                    }
                }
            }
            self.t.expect(";")?;
            self.def.components.push(component);
        }
    }

    fn pins(&mut self) -> Result<()> {
        self.count_header()?;
        loop {
            let line = self.t.line();
            match self.t.next()?.as_str() {
                "-" => {}
                "END" => {
                    self.t.expect("PINS")?;
                    return Ok(());
                }
                other => {
                    return Err(Error::at(
                        &self.t.source,
                        line,
                        format!("expected - or END PINS, found {other}"),
                    ))
                }
            }
            let name = self.t.next()?;
            let mut pin = DefPin {
                name,
                net: String::new(),
                direction: String::new(),
                usage: String::new(),
                status: Status::Unplaced,
                location: Point::default(),
                orient: Orient::N,
                shapes: Vec::new(),
                line,
            };
            // shapes of the current port, placed when its placement is read
            let mut local: Vec<(String, Rect)> = Vec::new();
            let mut orient_word = String::from("N");
            let flush = |pin: &mut DefPin,
                         local: &mut Vec<(String, Rect)>,
                         orient_word: &str,
                         at: Point|
             -> Option<()> {
                for (layer, r) in local.drain(..) {
                    let (ax, ay) = orient_offset(orient_word, r.x1, r.y1)?;
                    let (bx, by) = orient_offset(orient_word, r.x2, r.y2)?;
                    pin.shapes
                        .push((layer, Rect::new(ax + at.x, ay + at.y, bx + at.x, by + at.y)));
                }
                Some(())
            };
            while self.t.peek() != Some(";") {
                self.t.expect("+")?;
                let option = self.t.next()?;
                if let Some(status) = status_of(&option) {
                    pin.status = status;
                    pin.location = self.point()?;
                    orient_word = self.t.next()?;
                    if let Ok(o) = Orient::parse(&orient_word, &pin.name) {
                        pin.orient = o;
                    }
                    let at = pin.location;
                    flush(&mut pin, &mut local, &orient_word, at).ok_or_else(|| {
                        self.t
                            .error(format!("pin {}: bad orientation {orient_word}", pin.name))
                    })?;
                    continue;
                }
                match option.as_str() {
                    "NET" => pin.net = self.t.next()?,
                    "DIRECTION" => pin.direction = self.t.next()?,
                    "USE" => pin.usage = self.t.next()?,
                    "SPECIAL" | "PORT" => {}
                    "LAYER" => {
                        let layer = self.t.next()?;
                        while self.t.peek() != Some("(") {
                            let word = self.t.next()?;
                            if word == "MASK" || word == "SPACING" || word == "DESIGNRULEWIDTH" {
                                self.t.next()?;
                            }
                        }
                        let r = self.rect()?;
                        local.push((layer, r));
                    }
                    "POLYGON" => {
                        let layer = self.t.next()?;
                        let mut points = Vec::new();
                        while self.t.peek() == Some("(") {
                            points.push(self.route_point(points.last().copied())?);
                        }
                        if let Some(first) = points.first() {
                            let mut r = Rect::from_points(*first, *first);
                            for p in &points {
                                r = r.union(&Rect::from_points(*p, *p));
                            }
                            local.push((layer, r));
                        }
                    }
                    "VIA" => {
                        self.t.next()?;
                        self.point()?;
                    }
                    "SUPPLYSENSITIVITY" | "GROUNDSENSITIVITY" | "NETEXPR" | "MUSTJOIN" => {
                        self.t.next()?;
                    }
                    other => {
                        return Err(self
                            .t
                            .error(format!("pin {}: unsupported option + {other}", pin.name)))
                    }
                }
            }
            self.t.expect(";")?;
            if !local.is_empty() && pin.status != Status::Unplaced {
                let at = pin.location;
                flush(&mut pin, &mut local, &orient_word, at).ok_or_else(|| {
                    self.t
                        .error(format!("pin {}: bad orientation {orient_word}", pin.name))
                })?;
            }
            self.def.pins.push(pin);
        }
    }

    fn blockages(&mut self) -> Result<()> {
        self.count_header()?;
        loop {
            let line = self.t.line();
            match self.t.next()?.as_str() {
                "-" => {}
                "END" => {
                    self.t.expect("BLOCKAGES")?;
                    return Ok(());
                }
                other => {
                    return Err(Error::at(
                        &self.t.source,
                        line,
                        format!("expected - or END BLOCKAGES, found {other}"),
                    ))
                }
            }
            let kind = match self.t.next()?.as_str() {
                "LAYER" => BlockageKind::Routing,
                "PLACEMENT" => BlockageKind::Placement,
                other => return Err(self.t.error(format!("unsupported blockage type {other}"))),
            };
            let mut blockage = Blockage {
                kind,
                layer: None,
                component: None,
                rects: Vec::new(),
                line,
            };
            if kind == BlockageKind::Routing {
                blockage.layer = Some(self.t.next()?);
            }
            while self.t.peek() != Some(";") {
                let word = self.t.next()?;
                match word.as_str() {
                    "+" => {
                        let option = self.t.next()?;
                        match option.as_str() {
                            "COMPONENT" => blockage.component = Some(self.t.next()?),
                            "SLOTS" | "FILLS" | "PUSHDOWN" | "EXCEPTPGNET" | "SOFT" => {}
                            "SPACING" | "DESIGNRULEWIDTH" | "MASK" | "PARTIAL" => {
                                self.t.next()?;
                            }
                            other => {
                                return Err(self
                                    .t
                                    .error(format!("blockage: unsupported option + {other}")))
                            }
                        }
                    }
                    "RECT" => {
                        let r = self.rect()?;
                        blockage.rects.push(r);
                    }
                    "POLYGON" => {
                        let mut points = Vec::new();
                        while self.t.peek() == Some("(") {
                            points.push(self.route_point(points.last().copied())?);
                        }
                        if let Some(first) = points.first() {
                            let mut r = Rect::from_points(*first, *first);
                            for p in &points {
                                r = r.union(&Rect::from_points(*p, *p));
                            }
                            blockage.rects.push(r);
                        }
                    }
                    other => return Err(self.t.error(format!("blockage: unexpected {other}"))),
                }
            }
            self.t.expect(";")?;
            self.def.blockages.push(blockage);
        }
    }

    fn nets(&mut self, special: bool) -> Result<()> {
        let section = if special { "SPECIALNETS" } else { "NETS" };
        self.count_header()?;
        loop {
            let line = self.t.line();
            match self.t.next()?.as_str() {
                "-" => {}
                "END" => {
                    self.t.expect(section)?;
                    return Ok(());
                }
                other => {
                    return Err(Error::at(
                        &self.t.source,
                        line,
                        format!("expected - or END {section}, found {other}"),
                    ))
                }
            }
            let name = unescape(&self.t.next()?);
            let mut net = Net {
                name,
                usage: String::new(),
                connections: Vec::new(),
                shapes: Vec::new(),
                line,
            };
            while self.t.peek() == Some("(") {
                self.t.next()?;
                let inst = unescape(&self.t.next()?);
                let pin = self.t.next()?;
                while self.t.peek() == Some("+") {
                    self.t.next()?;
                    self.t.next()?;
                }
                self.t.expect(")")?;
                net.connections.push((inst, pin));
            }
            while self.t.peek() != Some(";") {
                self.t.expect("+")?;
                let option = self.t.next()?;
                match option.as_str() {
                    "ROUTED" | "FIXED" | "COVER" | "NOSHIELD" => self.wiring(&mut net, special)?,
                    "SHIELD" => {
                        self.t.next()?;
                        self.wiring(&mut net, special)?;
                    }
                    "USE" => net.usage = self.t.next()?,
                    "RECT" if special => {
                        let layer = self.t.next()?;
                        let rect = self.rect()?;
                        net.shapes.push(Shape::Rect { layer, rect });
                    }
                    "POLYGON" if special => {
                        let layer = self.t.next()?;
                        let mut points = Vec::new();
                        while self.t.peek() == Some("(") {
                            points.push(self.route_point(points.last().copied())?);
                        }
                        if let Some(first) = points.first() {
                            let mut rect = Rect::from_points(*first, *first);
                            for p in &points {
                                rect = rect.union(&Rect::from_points(*p, *p));
                            }
                            net.shapes.push(Shape::Rect { layer, rect });
                        }
                    }
                    "SOURCE" | "WEIGHT" | "NONDEFAULTRULE" | "ORIGINAL" | "PATTERN" | "STYLE"
                    | "SHIELDNET" | "ESTCAP" | "VOLTAGE" | "FIXEDBUMP" | "FREQUENCY" => {
                        self.t.next()?;
                    }
                    "PROPERTY" => {
                        self.t.next()?;
                        self.t.next()?;
                    }
                    "XTALK" => {
                        self.t.int()?;
                    }
                    "SUBNET" | "VPIN" => {
                        return Err(self
                            .t
                            .error(format!("net {}: + {option} is not supported", net.name)))
                    }
                    other => {
                        return Err(self
                            .t
                            .error(format!("net {}: unsupported option + {other}", net.name)))
                    }
                }
            }
            self.t.expect(";")?;
            if special {
                self.def.special_nets.push(net);
            } else {
                self.def.nets.push(net);
            }
        }
    }

    /// Reads routed wiring after ROUTED, FIXED, COVER or NOSHIELD up to the
    /// next `+` option or `;`.
    fn wiring(&mut self, net: &mut Net, special: bool) -> Result<()> {
        loop {
            let layer = self.t.next()?;
            let mut width = 0;
            if special {
                width = self.t.int()?;
                while self.t.peek() == Some("+") {
                    match self.t.peek_at(1) {
                        Some("SHAPE") | Some("STYLE") | Some("MASK") => {
                            self.t.next()?;
                            self.t.next()?;
                            self.t.next()?;
                        }
                        _ => break,
                    }
                }
            } else {
                if self.t.accept("TAPER") {
                } else if self.t.accept("TAPERRULE") {
                    self.t.next()?;
                }
                while self.t.peek() == Some("+") {
                    match self.t.peek_at(1) {
                        Some("STYLE") | Some("SHAPE") => {
                            self.t.next()?;
                            self.t.next()?;
                            self.t.next()?;
                        }
                        _ => break,
                    }
                }
            }
            let mut last: Option<Point> = None;
            loop {
                match self.t.peek() {
                    Some("(") => {
                        let p = self.route_point(last)?;
                        if let Some(q) = last {
                            if q != p {
                                net.shapes.push(Shape::Segment {
                                    layer: layer.clone(),
                                    width,
                                    from: q,
                                    to: p,
                                });
                            }
                        }
                        last = Some(p);
                    }
                    Some("MASK") => {
                        self.t.next()?;
                        self.t.next()?;
                    }
                    Some("RECT") => {
                        self.t.next()?;
                        self.t.expect("(")?;
                        let x1 = self.t.int()?;
                        let y1 = self.t.int()?;
                        let x2 = self.t.int()?;
                        let y2 = self.t.int()?;
                        self.t.expect(")")?;
                        let at = last.ok_or_else(|| self.t.error("RECT before any point"))?;
                        net.shapes.push(Shape::Rect {
                            layer: layer.clone(),
                            rect: Rect::new(at.x + x1, at.y + y1, at.x + x2, at.y + y2),
                        });
                    }
                    Some("VIRTUAL") => {
                        self.t.next()?;
                        last = Some(self.route_point(last)?);
                    }
                    Some("NEW") | Some("+") | Some(";") | None => break,
                    Some(_) => {
                        let name = self.t.next()?;
                        let at = last
                            .ok_or_else(|| self.t.error(format!("via {name} before any point")))?;
                        if matches!(
                            self.t.peek(),
                            Some("N" | "S" | "E" | "W" | "FN" | "FS" | "FE" | "FW")
                        ) {
                            self.t.next()?;
                        }
                        if self.t.peek() == Some("DO") {
                            for _ in 0..7 {
                                self.t.next()?;
                            }
                        }
                        net.shapes.push(Shape::Via { name, at });
                    }
                }
            }
            if !self.t.accept("NEW") {
                return Ok(());
            }
        }
    }
}

impl Def {
    pub fn parse(text: &str, source: &str) -> Result<Def> {
        Parser {
            t: Tokens::new(text, source),
            def: Def::default(),
        }
        .parse()
    }

    pub fn read(path: &std::path::Path) -> Result<Def> {
        let text = std::fs::read_to_string(path)
            .map_err(|e| Error::input(format!("{}: {e}", path.display())))?;
        Def::parse(&text, &path.display().to_string())
    }
}

#[cfg(test)]
mod tests {
    use super::*;

    const SMALL: &str = r#"
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 100 BY 1 STEP 54 0 ;
TRACKS Y 12 DO 2083 STEP 48 LAYER M4 ;
GCELLGRID X 0 DO 50 STEP 4320 ;
COMPONENTS 3 ;
    - u_tile0 tile + FIXED ( 10000 20000 ) N ;
    - u_tile1 tile + FIXED ( 110000 20000 ) FN + HALO 2000 0 2000 0 ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_in + NET clk_in + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 100000 42 ) N ;
END PINS
BLOCKAGES 2 ;
    - LAYER M4 RECT ( 0 50000 20000 52000 ) ;
    - PLACEMENT + PARTIAL 50 RECT ( 40000 0 ) ( 44000 8000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 576 + SHAPE STRIPE ( 0 30000 ) ( 200000 * )
      NEW M7 576 + SHAPE STRIPE ( 60000 0 ) ( * 100000 ) ;
END SPECIALNETS
NETS 2 ;
    - clk_in ( PIN clk_in ) ( u_tile0 clk ) ( u_tile1 clk ) + USE CLOCK ;
    - rst_sync ( u_buf Y ) ( u_tile0 rst_n ) + USE SIGNAL
      + ROUTED M4 ( 1300 1200 ) ( 9000 * ) VIA45
      NEW M5 ( 9000 1200 ) ( * 30000 ) ;
END NETS
END DESIGN
"#;

    #[test]
    fn reads_placement_and_wires() {
        let def = Def::parse(
            SMALL
                .replace("( 0 50000 20000 52000 )", "( 0 50000 ) ( 20000 52000 )")
                .as_str(),
            "f.def",
        )
        .unwrap();
        assert_eq!(def.design, "chip");
        assert_eq!(def.dbu_per_um, 1000);
        assert_eq!(def.rows.len(), 2);
        assert_eq!(def.rows[1].orient, Orient::FS);
        assert_eq!(def.component("u_tile1").unwrap().orient, Orient::FN);
        assert_eq!(
            def.component("u_tile1").unwrap().halo,
            Some([2000, 0, 2000, 0])
        );
        assert_eq!(
            def.pin("clk_in").unwrap().shapes[0].1,
            Rect::new(99_988, 0, 100_012, 84)
        );
        assert_eq!(def.blockages[1].kind, BlockageKind::Placement);
        assert_eq!(def.special_nets[0].shapes.len(), 2);
        let net = def.net("rst_sync").unwrap();
        assert_eq!(net.shapes.len(), 3);
        assert_eq!(
            net.shapes[2],
            Shape::Segment {
                layer: "M5".into(),
                width: 0,
                from: Point::new(9000, 1200),
                to: Point::new(9000, 30000)
            }
        );
    }

    #[test]
    fn power_grid_as_written_by_the_grid_generator() {
        let text = SMALL.replace("( 0 50000 20000 52000 )", "( 0 50000 ) ( 20000 52000 )").replace(
            "SPECIALNETS 1 ;\n    - VDD ( * VDD ) + USE POWER\n      + ROUTED M6 576 + SHAPE STRIPE ( 0 30000 ) ( 200000 * )\n      \
             NEW M7 576 + SHAPE STRIPE ( 60000 0 ) ( * 100000 ) ;\nEND SPECIALNETS",
            "VIAS 1 ;\n    - via5_6_120_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  \
             + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2  ;\nEND VIAS\n\
             SPECIALNETS 1 ;\n    - VDD ( PIN VDD ) ( * VDD ) + USE POWER\n\
             + ROUTED M6 288 + SHAPE STRIPE ( 1026 34377 ) ( 78948 34377 )\n\
             NEW M2 18 + SHAPE FOLLOWPIN ( 60393 19710 ) ( 78948 19710 )\n\
             NEW M5 0 + SHAPE STRIPE ( 77118 34377 ) via5_6_120_288_1_2_58_322\n\
             NEW M5 120 + SHAPE STRIPE ( 77118 1327 ) ( 77118 38633 ) ;\nEND SPECIALNETS",
        );
        assert!(text.contains("FOLLOWPIN"));
        let def = Def::parse(&text, "pdn.def").unwrap();
        let shapes = &def.special_nets[0].shapes;
        assert_eq!(shapes.len(), 4);
        assert_eq!(
            shapes[2],
            Shape::Via {
                name: "via5_6_120_288_1_2_58_322".into(),
                at: Point::new(77118, 34377)
            }
        );
        assert!(matches!(&shapes[1], Shape::Segment { layer, width: 18, .. } if layer == "M2"));
    }

    #[test]
    fn escaped_names_are_read_plain() {
        assert_eq!(unescape(r"u_s.d\[9\]$_DFFE_PP_"), "u_s.d[9]$_DFFE_PP_");
        assert_eq!(unescape("clk_in"), "clk_in");
    }

    #[test]
    fn rotated_component_is_rejected_by_name() {
        let text = SMALL.replace("( 0 50000 20000 52000 )", "( 0 50000 ) ( 20000 52000 )");
        let text = text.replace("( 110000 20000 ) FN", "( 110000 20000 ) E");
        let err = Def::parse(&text, "f.def").unwrap_err();
        assert!(err.to_string().contains("u_tile1"), "{err}");
        assert!(err.to_string().contains("f.def:14"), "{err}");
    }

    #[test]
    fn bad_rect_names_its_line() {
        let err = Def::parse(SMALL, "f.def").unwrap_err();
        assert!(err.to_string().contains("f.def:24"), "{err}");
    }
}
