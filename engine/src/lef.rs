use crate::geom::Rect;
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
}
