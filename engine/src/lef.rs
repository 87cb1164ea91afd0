use crate::def::Tokens;
use crate::geom::{um_to_dbu, Rect};
use crate::{Error, Result};
use std::collections::HashMap;

#[derive(Clone, Copy, Debug, PartialEq, Eq)]
pub enum LayerType {
    Routing,
    Cut,
    Masterslice,
    Overlap,
    Other,
}

#[derive(Clone, Debug, PartialEq)]
pub struct Layer {
    pub name: String,
    pub kind: LayerType,
    pub horizontal: bool,
    /// DBU
    pub pitch: i64,
    pub width: i64,
    pub spacing: i64,
    /// position in the stack, from the bottom
    pub order: usize,
}

#[derive(Clone, Debug, PartialEq)]
pub struct Site {
    pub name: String,
    pub class: String,
    pub width: i64,
    pub height: i64,
}

#[derive(Clone, Debug, PartialEq)]
pub struct MacroPin {
    pub name: String,
    pub direction: String,
    pub usage: String,
    /// master-relative shapes as (layer, rect), DBU
    pub shapes: Vec<(String, Rect)>,
}

#[derive(Clone, Debug, PartialEq)]
pub struct Macro {
    pub name: String,
    pub class: String,
    /// width and height, DBU
    pub size: (i64, i64),
    pub site: Option<String>,
    pub pins: Vec<MacroPin>,
    pub obstructions: Vec<(String, Rect)>,
}

/// Technology and cell LEF merged, geometry in the DEF's DBU.
#[derive(Clone, Debug, Default, PartialEq)]
pub struct Lef {
    pub dbu_per_um: i64,
    pub layers: Vec<Layer>,
    pub vias: Vec<String>,
    pub sites: HashMap<String, Site>,
    pub macros: HashMap<String, Macro>,
}

impl Macro {
    pub fn pin(&self, name: &str) -> Option<&MacroPin> {
        self.pins.iter().find(|p| p.name == name)
    }

    pub fn is_block(&self) -> bool {
        self.class.starts_with("BLOCK")
    }
}

impl Lef {
    pub fn layer(&self, name: &str) -> Option<&Layer> {
        self.layers.iter().find(|l| l.name == name)
    }

    pub fn routing_layers(&self) -> impl Iterator<Item = &Layer> {
        self.layers.iter().filter(|l| l.kind == LayerType::Routing)
    }

    pub fn macro_named(&self, name: &str) -> Option<&Macro> {
        self.macros.get(name)
    }

    /// Cut layers between two routing layers, from the lower one up.
    pub fn cuts_between(&self, a: &str, b: &str) -> Vec<&str> {
        let (Some(la), Some(lb)) = (self.layer(a), self.layer(b)) else {
            return Vec::new();
        };
        let (low, high) = (la.order.min(lb.order), la.order.max(lb.order));
        self.layers
            .iter()
            .filter(|l| l.kind == LayerType::Cut && l.order > low && l.order < high)
            .map(|l| l.name.as_str())
            .collect()
    }
}

fn layer_type(word: &str) -> LayerType {
    match word {
        "ROUTING" => LayerType::Routing,
        "CUT" => LayerType::Cut,
        "MASTERSLICE" => LayerType::Masterslice,
        "OVERLAP" => LayerType::Overlap,
        _ => LayerType::Other,
    }
}

struct Reader<'a> {
    t: Tokens,
    lef: &'a mut Lef,
}

impl Reader<'_> {
    /// Reads statement words up to `;`.
    fn statement(&mut self) -> Result<Vec<String>> {
        let mut words = Vec::new();
        loop {
            let w = self.t.next()?;
            if w == ";" {
                return Ok(words);
            }
            words.push(w);
        }
    }

    fn read(&mut self) -> Result<()> {
        while !self.t.at_end() {
            let line = self.t.line();
            let keyword = self.t.next()?;
            match keyword.as_str() {
                "VERSION"
                | "BUSBITCHARS"
                | "DIVIDERCHAR"
                | "NAMESCASESENSITIVE"
                | "CLEARANCEMEASURE"
                | "USEMINSPACING"
                | "MANUFACTURINGGRID"
                | "FIXEDMASK"
                | "MAXVIASTACK"
                | "NOWIREEXTENSIONATPIN"
                | "ANTENNAINPUTGATEAREA"
                | "ANTENNAINOUTDIFFAREA"
                | "ANTENNAOUTPUTDIFFAREA" => self.t.skip_statement()?,
                "UNITS" => self.units()?,
                "PROPERTYDEFINITIONS" => self.t.skip_block("PROPERTYDEFINITIONS")?,
                "SPACING" => self.t.skip_block("SPACING")?,
                "LAYER" => self.layer()?,
                "VIA" => {
                    let name = self.t.next()?;
                    self.t.skip_block(&name)?;
                    self.lef.vias.push(name);
                }
                "VIARULE" | "NONDEFAULTRULE" | "ARRAY" => {
                    let name = self.t.next()?;
                    self.t.skip_block(&name)?;
                }
                "SITE" => self.site()?,
                "MACRO" => self.macro_block()?,
                "BEGINEXT" => while self.t.next()? != "ENDEXT" {},
                "END" => {
                    self.t.expect("LIBRARY")?;
                    break;
                }
                other => {
                    return Err(Error::at(
                        &self.t.source,
                        line,
                        format!("unsupported LEF statement {other}"),
                    ))
                }
            }
        }
        Ok(())
    }

    fn units(&mut self) -> Result<()> {
        loop {
            let line = self.t.line();
            let words = self.statement_or_end("UNITS")?;
            let Some(words) = words else { return Ok(()) };
            if words.first().map(String::as_str) == Some("DATABASE") {
                let value: f64 = words.get(2).and_then(|w| w.parse().ok()).ok_or_else(|| {
                    Error::at(&self.t.source, line, "DATABASE MICRONS needs a number")
                })?;
                if self.lef.dbu_per_um != 0 && (value as i64) > self.lef.dbu_per_um {
                    return Err(Error::at(
                        &self.t.source,
                        line,
                        format!(
                            "LEF has {value} DBU per um, finer than the DEF's {}",
                            self.lef.dbu_per_um
                        ),
                    ));
                }
            }
        }
    }

    /// Next statement, or None after `END name`.
    fn statement_or_end(&mut self, name: &str) -> Result<Option<Vec<String>>> {
        if self.t.peek() == Some("END") {
            let line = self.t.line();
            self.t.next()?;
            let end = self.t.next()?;
            if end != name {
                return Err(Error::at(
                    &self.t.source,
                    line,
                    format!("expected END {name}, found END {end}"),
                ));
            }
            return Ok(None);
        }
        self.statement().map(Some)
    }

    fn layer(&mut self) -> Result<()> {
        let name = self.t.next()?;
        let mut layer = Layer {
            name: name.clone(),
            kind: LayerType::Other,
            horizontal: false,
            pitch: 0,
            width: 0,
            spacing: 0,
            order: self.lef.layers.len(),
        };
        let scale = self.lef.dbu_per_um;
        let dbu = |source: &str, line: usize, w: Option<&String>| -> Result<i64> {
            w.and_then(|v| v.parse::<f64>().ok())
                .map(|v| um_to_dbu(v, scale))
                .ok_or_else(|| Error::at(source, line, format!("layer {name}: expected a number")))
        };
        let mut pitch = (0, 0);
        loop {
            let line = self.t.line();
            let Some(words) = self.statement_or_end(&layer.name)? else {
                break;
            };
            match words.first().map(String::as_str) {
                Some("TYPE") => layer.kind = layer_type(words.get(1).map_or("", |w| w.as_str())),
                Some("DIRECTION") => {
                    layer.horizontal = words.get(1).map(String::as_str) == Some("HORIZONTAL")
                }
                Some("PITCH") => {
                    let x = dbu(&self.t.source, line, words.get(1))?;
                    let y = if words.len() > 2 {
                        dbu(&self.t.source, line, words.get(2))?
                    } else {
                        x
                    };
                    pitch = (x, y);
                }
                Some("WIDTH") if words.len() == 2 => {
                    layer.width = dbu(&self.t.source, line, words.get(1))?
                }
                Some("SPACING") if words.len() == 2 => {
                    let v = dbu(&self.t.source, line, words.get(1))?;
                    layer.spacing = if layer.spacing == 0 {
                        v
                    } else {
                        layer.spacing.min(v)
                    };
                }
                _ => {}
            }
        }
        // tracks of a horizontal layer are spaced along y
        layer.pitch = if layer.horizontal { pitch.1 } else { pitch.0 };
        self.lef.layers.push(layer);
        Ok(())
    }

    fn site(&mut self) -> Result<()> {
        let name = self.t.next()?;
        let mut site = Site {
            name: name.clone(),
            class: String::new(),
            width: 0,
            height: 0,
        };
        loop {
            let line = self.t.line();
            let Some(words) = self.statement_or_end(&name)? else {
                break;
            };
            match words.first().map(String::as_str) {
                Some("CLASS") => site.class = words.get(1).cloned().unwrap_or_default(),
                Some("SIZE") => {
                    let (w, h) = self.size(&words, line, &name)?;
                    site.width = w;
                    site.height = h;
                }
                _ => {}
            }
        }
        self.lef.sites.insert(name, site);
        Ok(())
    }

    fn size(&self, words: &[String], line: usize, object: &str) -> Result<(i64, i64)> {
        let w = words.get(1).and_then(|v| v.parse::<f64>().ok());
        let h = words.get(3).and_then(|v| v.parse::<f64>().ok());
        match (w, h, words.get(2).map(String::as_str)) {
            (Some(w), Some(h), Some("BY")) => Ok((
                um_to_dbu(w, self.lef.dbu_per_um),
                um_to_dbu(h, self.lef.dbu_per_um),
            )),
            _ => Err(Error::at(
                &self.t.source,
                line,
                format!("{object}: SIZE must be W BY H"),
            )),
        }
    }

    fn macro_block(&mut self) -> Result<()> {
        let name = self.t.next()?;
        let mut m = Macro {
            name: name.clone(),
            class: String::new(),
            size: (0, 0),
            site: None,
            pins: Vec::new(),
            obstructions: Vec::new(),
        };
        let mut origin = (0, 0);
        loop {
            let line = self.t.line();
            match self.t.peek() {
                Some("PIN") => {
                    self.t.next()?;
                    let pin = self.macro_pin(&name)?;
                    m.pins.push(pin);
                    continue;
                }
                Some("OBS") => {
                    self.t.next()?;
                    let shapes = self.port_shapes(&format!("{name} OBS"))?;
                    m.obstructions.extend(shapes);
                    continue;
                }
                Some("DENSITY") => {
                    self.t.next()?;
                    while self.t.next()? != "END" {}
                    continue;
                }
                _ => {}
            }
            let Some(words) = self.statement_or_end(&name)? else {
                break;
            };
            match words.first().map(String::as_str) {
                Some("CLASS") => m.class = words[1..].join(" "),
                Some("SIZE") => m.size = self.size(&words, line, &name)?,
                Some("ORIGIN") => {
                    let x = words.get(1).and_then(|v| v.parse::<f64>().ok());
                    let y = words.get(2).and_then(|v| v.parse::<f64>().ok());
                    match (x, y) {
                        (Some(x), Some(y)) => {
                            origin = (
                                um_to_dbu(x, self.lef.dbu_per_um),
                                um_to_dbu(y, self.lef.dbu_per_um),
                            )
                        }
                        _ => {
                            return Err(Error::at(
                                &self.t.source,
                                line,
                                format!("macro {name}: ORIGIN needs x y"),
                            ))
                        }
                    }
                }
                Some("SITE") => m.site = words.get(1).cloned(),
                Some(
                    "FOREIGN" | "SYMMETRY" | "EEQ" | "LEQ" | "SOURCE" | "POWER" | "PROPERTY"
                    | "FIXEDMASK",
                ) => {}
                Some(other) => {
                    return Err(Error::at(
                        &self.t.source,
                        line,
                        format!("macro {name}: unsupported statement {other}"),
                    ))
                }
                None => {}
            }
        }
        // shapes are given relative to the origin, placement is of the box
        if origin != (0, 0) {
            for pin in &mut m.pins {
                for (_, r) in &mut pin.shapes {
                    *r = r.translate(origin.0, origin.1);
                }
            }
            for (_, r) in &mut m.obstructions {
                *r = r.translate(origin.0, origin.1);
            }
        }
        self.lef.macros.insert(name, m);
        Ok(())
    }

    fn macro_pin(&mut self, macro_name: &str) -> Result<MacroPin> {
        let name = self.t.next()?;
        let mut pin = MacroPin {
            name: name.clone(),
            direction: String::new(),
            usage: String::new(),
            shapes: Vec::new(),
        };
        loop {
            if self.t.peek() == Some("PORT") {
                self.t.next()?;
                let shapes = self.port_shapes(&format!("{macro_name}/{name}"))?;
                pin.shapes.extend(shapes);
                continue;
            }
            let Some(words) = self.statement_or_end(&name)? else {
                break;
            };
            match words.first().map(String::as_str) {
                Some("DIRECTION") => pin.direction = words.get(1).cloned().unwrap_or_default(),
                Some("USE") => pin.usage = words.get(1).cloned().unwrap_or_default(),
                _ => {}
            }
        }
        Ok(pin)
    }

    /// Shapes of a PORT or OBS block up to its bare END.
    fn port_shapes(&mut self, object: &str) -> Result<Vec<(String, Rect)>> {
        let mut shapes = Vec::new();
        let mut layer = String::new();
        loop {
            let line = self.t.line();
            if self.t.peek() == Some("END") {
                self.t.next()?;
                return Ok(shapes);
            }
            let words = self.statement()?;
            let number = |w: &String| -> Result<i64> {
                w.parse::<f64>()
                    .map(|v| um_to_dbu(v, self.lef.dbu_per_um))
                    .map_err(|_| {
                        Error::at(
                            &self.t.source,
                            line,
                            format!("{object}: expected a number, found {w}"),
                        )
                    })
            };
            match words.first().map(String::as_str) {
                Some("LAYER") => layer = words.get(1).cloned().unwrap_or_default(),
                Some("RECT") => {
                    let mut values = &words[1..];
                    if values.first().map(String::as_str) == Some("MASK") {
                        values = &values[2..];
                    }
                    if values.len() != 4 {
                        return Err(Error::at(
                            &self.t.source,
                            line,
                            format!("{object}: RECT needs four numbers"),
                        ));
                    }
                    let v: Vec<i64> = values.iter().map(number).collect::<Result<_>>()?;
                    shapes.push((layer.clone(), Rect::new(v[0], v[1], v[2], v[3])));
                }
                Some("POLYGON") => {
                    let mut values = &words[1..];
                    if values.first().map(String::as_str) == Some("MASK") {
                        values = &values[2..];
                    }
                    let v: Vec<i64> = values.iter().map(number).collect::<Result<_>>()?;
                    if v.len() < 6 || v.len() % 2 != 0 {
                        return Err(Error::at(
                            &self.t.source,
                            line,
                            format!("{object}: bad POLYGON"),
                        ));
                    }
                    let mut r = Rect::new(v[0], v[1], v[0], v[1]);
                    for xy in v.chunks(2) {
                        r = r.union(&Rect::new(xy[0], xy[1], xy[0], xy[1]));
                    }
                    shapes.push((layer.clone(), r));
                }
                Some("WIDTH" | "CLASS" | "VIA" | "PATH" | "DESIGNRULEWIDTH" | "SPACING") => {}
                Some(other) => {
                    return Err(Error::at(
                        &self.t.source,
                        line,
                        format!("{object}: unsupported statement {other}"),
                    ))
                }
                None => {}
            }
        }
    }
}

impl Lef {
    pub fn new(dbu_per_um: i64) -> Lef {
        Lef {
            dbu_per_um,
            ..Lef::default()
        }
    }

    /// Adds a LEF file, geometry converted to this library's DBU.
    pub fn add(&mut self, text: &str, source: &str) -> Result<()> {
        let mut reader = Reader {
            t: Tokens::new(text, source),
            lef: self,
        };
        reader.read()
    }

    pub fn add_file(&mut self, path: &std::path::Path) -> Result<()> {
        let text = std::fs::read_to_string(path)
            .map_err(|e| Error::input(format!("{}: {e}", path.display())))?;
        self.add(&text, &path.display().to_string())
    }

    pub fn routing_layer_names(&self) -> Vec<String> {
        self.routing_layers().map(|l| l.name.clone()).collect()
    }
}

#[cfg(test)]
mod tests {
    use super::*;

    const ABSTRACT: &str = r#"
VERSION 5.8 ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS
LAYER M5
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.048 ;
  WIDTH 0.024 ;
  SPACING 0.024 ;
  PROPERTY LEF58_SPACING "
    SPACING 0.024 ;
  " ;
END M5
SITE asap7sc7p5t
  CLASS CORE ;
  SIZE 0.054 BY 0.27 ;
END asap7sc7p5t
MACRO tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 50 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 0 24 0.2 26 ;
    END
  END clk
  OBS
    LAYER M5 ;
      RECT 0 0 100 50 ;
  END
END tile
END LIBRARY
"#;

    #[test]
    fn reads_abstract() {
        let mut lef = Lef::new(1000);
        lef.add(ABSTRACT, "tile.lef").unwrap();
        let m5 = lef.layer("M5").unwrap();
        assert_eq!(
            (m5.pitch, m5.width, m5.spacing, m5.horizontal),
            (48, 24, 24, false)
        );
        assert_eq!(lef.sites["asap7sc7p5t"].height, 270);
        let tile = lef.macro_named("tile").unwrap();
        assert!(tile.is_block());
        assert_eq!(tile.size, (100_000, 50_000));
        assert_eq!(
            tile.pin("clk").unwrap().shapes[0],
            ("M5".to_string(), Rect::new(0, 24_000, 200, 26_000))
        );
        assert_eq!(tile.obstructions.len(), 1);
    }

    #[test]
    fn unknown_macro_statement_names_its_line() {
        let mut lef = Lef::new(1000);
        let err = lef
            .add(&ABSTRACT.replace("ORIGIN 0 0 ;", "BOGUS 1 ;"), "tile.lef")
            .unwrap_err();
        assert!(err.to_string().contains("tile.lef:22"), "{err}");
    }
}
