use crate::geom::{Orient, Point, Rect};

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
