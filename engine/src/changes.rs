use crate::bundle::Bundle;
use crate::geom::{Orient, Point, Rect};
use crate::grid::SitePlace;
use crate::{Error, Result};
use std::collections::{HashMap, HashSet};
use std::fmt::Write;

pub const HEADER: &str = "calamansi-changes 1";

#[derive(Clone, Debug, PartialEq)]
pub enum Change {
    Design(String),
    /// name, (layer, width, spacing) in DBU
    Ndr(String, Vec<(String, i64, i64)>),
    Cell {
        name: String,
        master: String,
        x: i64,
        y: i64,
        orient: Orient,
    },
    Resize {
        name: String,
        master: String,
    },
    Remove(String),
    Net(String),
    RemoveNet(String),
    Attach {
        net: String,
        inst: String,
        pin: String,
    },
    Detach {
        inst: String,
        pin: String,
    },
    Rule {
        net: String,
        ndr: String,
    },
    Guide {
        net: String,
        layer: String,
        rect: Rect,
    },
    ClearGuides(String),
}

impl Change {
    pub fn to_line(&self) -> String {
        match self {
            Change::Design(name) => format!("design {name}"),
            Change::Ndr(name, layers) => {
                let mut line = format!("ndr {name}");
                for (layer, width, spacing) in layers {
                    let _ = write!(line, " {layer} {width} {spacing}");
                }
                line
            }
            Change::Cell {
                name,
                master,
                x,
                y,
                orient,
            } => format!("cell {name} {master} {x} {y} {orient}"),
            Change::Resize { name, master } => format!("resize {name} {master}"),
            Change::Remove(name) => format!("remove {name}"),
            Change::Net(name) => format!("net {name}"),
            Change::RemoveNet(name) => format!("remove_net {name}"),
            Change::Attach { net, inst, pin } => format!("attach {net} {inst} {pin}"),
            Change::Detach { inst, pin } => format!("detach {inst} {pin}"),
            Change::Rule { net, ndr } => format!("rule {net} {ndr}"),
            Change::Guide { net, layer, rect } => format!(
                "guide {net} {layer} {} {} {} {}",
                rect.x1, rect.y1, rect.x2, rect.y2
            ),
            Change::ClearGuides(net) => format!("clear_guides {net}"),
        }
    }

    fn parse(fields: &[&str], source: &str, line: usize) -> Result<Change> {
        let count = |n: usize| -> Result<()> {
            if fields.len() == n {
                Ok(())
            } else {
                Err(Error::at(
                    source,
                    line,
                    format!(
                        "{} takes {} fields, found {}",
                        fields[0],
                        n - 1,
                        fields.len() - 1
                    ),
                ))
            }
        };
        let int = |text: &str| -> Result<i64> {
            text.parse::<i64>()
                .map_err(|_| Error::at(source, line, format!("{text} is not an integer")))
        };
        let s = |i: usize| fields[i].to_string();
        let change = match fields[0] {
            "design" => {
                count(2)?;
                Change::Design(s(1))
            }
            "ndr" => {
                if fields.len() < 5 || (fields.len() - 2) % 3 != 0 {
                    return Err(Error::at(
                        source,
                        line,
                        "ndr takes NAME and LAYER WIDTH SPACING triples",
                    ));
                }
                let mut layers = Vec::new();
                for triple in fields[2..].chunks(3) {
                    layers.push((triple[0].to_string(), int(triple[1])?, int(triple[2])?));
                }
                Change::Ndr(s(1), layers)
            }
            "cell" => {
                count(6)?;
                Change::Cell {
                    name: s(1),
                    master: s(2),
                    x: int(fields[3])?,
                    y: int(fields[4])?,
                    orient: Orient::parse(fields[5], fields[1])
                        .map_err(|e| Error::at(source, line, e.message()))?,
                }
            }
            "resize" => {
                count(3)?;
                Change::Resize {
                    name: s(1),
                    master: s(2),
                }
            }
            "remove" => {
                count(2)?;
                Change::Remove(s(1))
            }
            "net" => {
                count(2)?;
                Change::Net(s(1))
            }
            "remove_net" => {
                count(2)?;
                Change::RemoveNet(s(1))
            }
            "attach" => {
                count(4)?;
                Change::Attach {
                    net: s(1),
                    inst: s(2),
                    pin: s(3),
                }
            }
            "detach" => {
                count(3)?;
                Change::Detach {
                    inst: s(1),
                    pin: s(2),
                }
            }
            "rule" => {
                count(3)?;
                Change::Rule {
                    net: s(1),
                    ndr: s(2),
                }
            }
            "guide" => {
                count(7)?;
                Change::Guide {
                    net: s(1),
                    layer: s(2),
                    rect: Rect::new(
                        int(fields[3])?,
                        int(fields[4])?,
                        int(fields[5])?,
                        int(fields[6])?,
                    ),
                }
            }
            "clear_guides" => {
                count(2)?;
                Change::ClearGuides(s(1))
            }
            other => return Err(Error::at(source, line, format!("unknown command {other}"))),
        };
        Ok(change)
    }
}

#[derive(Clone, Debug, Default, PartialEq)]
pub struct ChangeList {
    pub changes: Vec<Change>,
}

impl ChangeList {
    pub fn push(&mut self, change: Change) {
        self.changes.push(change);
    }

    pub fn to_text(&self) -> String {
        let mut text = String::new();
        text.push_str(HEADER);
        text.push('\n');
        for change in &self.changes {
            text.push_str(&change.to_line());
            text.push('\n');
        }
        let _ = writeln!(text, "end {}", self.changes.len());
        text
    }

    /// Reads a change list, rejecting one whose `end` count does not match.
    pub fn parse(text: &str, source: &str) -> Result<ChangeList> {
        let mut lines = text.lines().enumerate();
        match lines.next() {
            Some((_, first)) if first.trim() == HEADER => {}
            _ => {
                return Err(Error::at(
                    source,
                    1,
                    format!("first line must be {HEADER:?}"),
                ))
            }
        }
        let mut list = ChangeList::default();
        let mut ended = None;
        for (index, raw) in lines {
            let number = index + 1;
            let line = raw.trim();
            if line.is_empty() || line.starts_with('#') {
                continue;
            }
            if ended.is_some() {
                return Err(Error::at(source, number, "text after the end line"));
            }
            let fields: Vec<&str> = line.split_whitespace().collect();
            if fields[0] == "end" {
                if fields.len() != 2 {
                    return Err(Error::at(source, number, "end takes the command count"));
                }
                let n: usize = fields[1].parse().map_err(|_| {
                    Error::at(source, number, format!("{} is not a count", fields[1]))
                })?;
                if n != list.changes.len() {
                    return Err(Error::at(
                        source,
                        number,
                        format!("end {n} but {} commands were read", list.changes.len()),
                    ));
                }
                ended = Some(n);
                continue;
            }
            list.changes.push(Change::parse(&fields, source, number)?);
        }
        if ended.is_none() {
            return Err(Error::input(format!(
                "{source}: no end line, the file is truncated"
            )));
        }
        Ok(list)
    }
}

/// Row and first site of a cell placed at `at` with `width` DBU, when it
/// sits exactly on the site grid of a row whose orientation it may take.
fn site_run(bundle: &Bundle, at: Point, width: i64, orient: Orient) -> Option<SitePlace> {
    let sites = &bundle.sites;
    sites.rows.iter().enumerate().find_map(|(r, row)| {
        if row.origin.y != at.y || at.x < row.origin.x || (at.x - row.origin.x) % row.step != 0 {
            return None;
        }
        let mirrored = match row.orient {
            Orient::N => Orient::FN,
            Orient::FN => Orient::N,
            Orient::S => Orient::FS,
            Orient::FS => Orient::S,
        };
        if orient != row.orient && orient != mirrored {
            return None;
        }
        let count = ((width + row.step - 1) / row.step) as usize;
        let first = ((at.x - row.origin.x) / row.step) as usize;
        // rows cut by blocks share a y, so the run must lie inside this one
        if first + count > row.count {
            return None;
        }
        Some(SitePlace {
            row: r,
            first,
            sites: count,
            location: at,
            orient,
        })
    })
}

impl ChangeList {
    /// Checks the list against the bundle it was built from, as the apply
    /// step will check it against the database: the design, the prefix of
    /// every new name, masters, pins, layers, cells on free row sites that
    /// no other new cell takes, and guides on gcell boundaries of routing
    /// layers.
    pub fn check(&self, bundle: &Bundle) -> Result<()> {
        let prefix = &bundle.manifest.prefix;
        let fail = |line: usize, message: String| {
            Error::internal(format!("change list line {}: {message}", line + 2))
        };
        match self.changes.first() {
            Some(Change::Design(name)) if name == bundle.design() => {}
            _ => {
                return Err(fail(
                    0,
                    format!("the first command must be design {}", bundle.design()),
                ))
            }
        }

        let mut sites = bundle.sites.clone();
        let mut cells: HashMap<String, String> = bundle
            .def
            .components
            .iter()
            .map(|c| (c.name.clone(), c.master.clone()))
            .collect();
        let mut nets: HashSet<String> = bundle.def.nets.iter().map(|n| n.name.clone()).collect();
        let mut ndrs = HashSet::new();
        let grid = &bundle.grid;

        let master_size = |master: &str| bundle.lef.macro_named(master).map(|m| m.size);
        let placed_rect = |name: &str| -> Option<Rect> {
            let c = bundle.def.component(name)?;
            let (w, h) = master_size(&c.master)?;
            Some(Rect::new(
                c.location.x,
                c.location.y,
                c.location.x + w,
                c.location.y + h,
            ))
        };
        let known_master = |line: usize, master: &str| -> Result<(i64, i64)> {
            let size = master_size(master)
                .ok_or_else(|| fail(line, format!("master {master} is in no LEF")))?;
            for corner in &bundle.corners {
                if !corner.library.cells.contains_key(master) {
                    return Err(fail(
                        line,
                        format!("master {master} has no Liberty view at {}", corner.name),
                    ));
                }
            }
            Ok(size)
        };

        let pin_exists =
            |line: usize, cells: &HashMap<String, String>, inst: &str, pin: &str| -> Result<()> {
                if inst == "PIN" {
                    if bundle.def.pin(pin).is_none() {
                        return Err(fail(line, format!("top-level port {pin} does not exist")));
                    }
                    return Ok(());
                }
                let master = cells
                    .get(inst)
                    .ok_or_else(|| fail(line, format!("instance {inst} does not exist")))?;
                if bundle
                    .lef
                    .macro_named(master)
                    .is_some_and(|m| m.pin(pin).is_some())
                {
                    Ok(())
                } else {
                    Err(fail(line, format!("{inst} ({master}) has no pin {pin}")))
                }
            };

        // sites of removed and resized cells are free for the list
        for change in &self.changes {
            if let Change::Remove(name) | Change::Resize { name, .. } = change {
                if let Some(r) = placed_rect(name) {
                    for row in &mut sites.rows {
                        let rr = row.rect();
                        if r.y1 < rr.y2 && rr.y1 < r.y2 && row.step > 0 {
                            let a = ((r.x1 - row.origin.x).div_euclid(row.step)).max(0) as usize;
                            let b = ((r.x2 - row.origin.x - 1).div_euclid(row.step))
                                .min(row.count as i64 - 1);
                            for i in a..=(b.max(0) as usize) {
                                row.used[i] = false;
                            }
                        }
                    }
                }
            }
        }

        for (line, change) in self.changes.iter().enumerate().skip(1) {
            let is_new = |name: &str| name.starts_with(prefix.as_str());
            match change {
                Change::Design(_) => {
                    return Err(fail(line, "design may only be the first command".into()))
                }
                Change::Ndr(name, layers) => {
                    if !is_new(name) || !ndrs.insert(name.clone()) {
                        return Err(fail(
                            line,
                            format!("rule {name} lacks the prefix {prefix} or is made twice"),
                        ));
                    }
                    for (layer, width, spacing) in layers {
                        if grid.layer_index(layer).is_none() || *width <= 0 || *spacing < 0 {
                            return Err(fail(
                                line,
                                format!("rule {name}: bad layer {layer} or sizes"),
                            ));
                        }
                    }
                }
                Change::Cell {
                    name,
                    master,
                    x,
                    y,
                    orient,
                } => {
                    if !is_new(name) || cells.contains_key(name) {
                        return Err(fail(
                            line,
                            format!("cell {name} lacks the prefix {prefix} or exists"),
                        ));
                    }
                    let (width, _) = known_master(line, master)?;
                    let place =
                        site_run(bundle, Point::new(*x, *y), width, *orient).ok_or_else(|| {
                            fail(
                                line,
                                format!("cell {name} at {x} {y} {orient} is not on a row site"),
                            )
                        })?;
                    if !sites.is_free(&place) {
                        return Err(fail(
                            line,
                            format!("cell {name} at {x} {y} is not on free row sites"),
                        ));
                    }
                    sites.occupy(&place);
                    cells.insert(name.clone(), master.clone());
                }
                Change::Resize { name, master } => {
                    if !is_new(name) || !cells.contains_key(name) {
                        return Err(fail(
                            line,
                            format!("resize of {name}, which is not a trunk cell"),
                        ));
                    }
                    let (width, _) = known_master(line, master)?;
                    if let Some(c) = bundle.def.component(name) {
                        let place =
                            site_run(bundle, c.location, width, c.orient).ok_or_else(|| {
                                fail(line, format!("cell {name} is not on a row site"))
                            })?;
                        if !sites.is_free(&place) {
                            return Err(fail(
                                line,
                                format!("{master} does not fit the free sites at {name}"),
                            ));
                        }
                        sites.occupy(&place);
                    }
                    cells.insert(name.clone(), master.clone());
                }
                Change::Remove(name) => {
                    if !is_new(name) || cells.remove(name).is_none() {
                        return Err(fail(
                            line,
                            format!("remove of {name}, which is not a trunk cell"),
                        ));
                    }
                }
                Change::Net(name) => {
                    if !is_new(name) || !nets.insert(name.clone()) {
                        return Err(fail(
                            line,
                            format!("net {name} lacks the prefix {prefix} or exists"),
                        ));
                    }
                }
                Change::RemoveNet(name) => {
                    if !is_new(name) || !nets.remove(name) {
                        return Err(fail(
                            line,
                            format!("remove_net of {name}, which is not a trunk net"),
                        ));
                    }
                }
                Change::Attach { net, inst, pin } => {
                    if !nets.contains(net) {
                        return Err(fail(line, format!("attach to unknown net {net}")));
                    }
                    pin_exists(line, &cells, inst, pin)?;
                }
                Change::Detach { inst, pin } => pin_exists(line, &cells, inst, pin)?,
                Change::Rule { net, ndr } => {
                    if !nets.contains(net)
                        || !(ndrs.contains(ndr) || ndr.starts_with(prefix.as_str()))
                    {
                        return Err(fail(
                            line,
                            format!("rule {ndr} on net {net}: unknown net or rule"),
                        ));
                    }
                }
                Change::Guide { net, layer, rect } => {
                    if !nets.contains(net) {
                        return Err(fail(line, format!("guide of unknown net {net}")));
                    }
                    // pin access needs guides below the trunk layers too
                    if grid.layer_index(layer).is_none() {
                        return Err(fail(
                            line,
                            format!("guide of {net} on {layer}, which is not a routing layer"),
                        ));
                    }
                    let on_x = |v: i64| (v - grid.x0) % grid.dx == 0;
                    let on_y = |v: i64| (v - grid.y0) % grid.dy == 0;
                    if !(on_x(rect.x1) && on_x(rect.x2) && on_y(rect.y1) && on_y(rect.y2))
                        || rect.area() == 0
                    {
                        return Err(fail(
                            line,
                            format!("guide of {net} is not on gcell boundaries"),
                        ));
                    }
                }
                Change::ClearGuides(net) => {
                    if !nets.contains(net) {
                        return Err(fail(line, format!("clear_guides of unknown net {net}")));
                    }
                }
            }
        }
        Ok(())
    }
}

#[cfg(test)]
mod tests {
    use super::*;

    #[test]
    fn round_trip() {
        let mut list = ChangeList::default();
        list.push(Change::Design("top".into()));
        list.push(Change::Ndr(
            "ctr_ndr_2w".into(),
            vec![("M6".into(), 64, 64), ("M7".into(), 64, 64)],
        ));
        list.push(Change::Cell {
            name: "ctr_buf_0".into(),
            master: "BUFx12_ASAP7_75t_R".into(),
            x: 1080,
            y: 2160,
            orient: Orient::FS,
        });
        list.push(Change::Net("ctr_net_0".into()));
        list.push(Change::Attach {
            net: "ctr_net_0".into(),
            inst: "PIN".into(),
            pin: "clk_in".into(),
        });
        list.push(Change::Guide {
            net: "ctr_net_0".into(),
            layer: "M6".into(),
            rect: Rect::new(0, 0, 4320, 8640),
        });
        let text = list.to_text();
        assert!(text.ends_with("end 6\n"));
        assert_eq!(ChangeList::parse(&text, "changes.txt").unwrap(), list);
    }

    fn sample_bundle() -> Bundle {
        let dir = crate::bundle::sample::folder("changes");
        crate::bundle::sample::write(&dir);
        let bundle = Bundle::load(&dir).unwrap();
        std::fs::remove_dir_all(&dir).unwrap();
        bundle
    }

    const GOOD: &str = "calamansi-changes 1
design chip
ndr ctr_ndr_2w M6 64 64
cell ctr_buf_0 BUF 50058 1080 N
cell ctr_buf_1 BUF 50382 1350 S
detach u_tile0 clk
net ctr_net_0
attach ctr_net_0 ctr_buf_0 Y
attach ctr_net_0 u_tile0 clk
rule ctr_net_0 ctr_ndr_2w
attach clk_in ctr_buf_0 A
clear_guides clk_in
guide ctr_net_0 M6 8640 0 51840 4320
end 12
";

    #[test]
    fn list_checked_against_the_bundle() {
        let bundle = sample_bundle();
        let good = ChangeList::parse(GOOD, "c").unwrap();
        good.check(&bundle).unwrap();
        let bad = |from: &str, to: &str| {
            let text = GOOD.replace(from, to);
            ChangeList::parse(&text, "c")
                .unwrap()
                .check(&bundle)
                .unwrap_err()
                .to_string()
        };
        assert!(bad("design chip", "design other").contains("line 2"));
        assert!(bad("cell ctr_buf_1 BUF 50382", "cell buf_1 BUF 50382").contains("prefix"));
        assert!(bad("50382 1350 S", "50058 1080 N").contains("free row sites"));
        assert!(bad("50382 1350 S", "100008 1080 N").contains("free row sites"));
        assert!(bad("50382 1350 S", "50383 1350 S").contains("row site"));
        assert!(bad("50382 1350 S", "50382 1350 N").contains("row site"));
        assert!(bad("ctr_buf_0 Y", "ctr_buf_0 Z").contains("no pin Z"));
        assert!(bad("M6 8640 0 51840 4320", "M6 8640 0 51841 4320").contains("gcell"));
        assert!(bad("guide ctr_net_0 M6", "guide ctr_net_0 V6").contains("routing layer"));
        assert!(bad("cell ctr_buf_1 BUF", "cell ctr_buf_1 DFF_X").contains("no LEF"));
        assert!(bad("detach u_tile0 clk", "detach u_tile9 clk").contains("u_tile9"));
    }

    #[test]
    fn cell_on_a_row_cut_by_a_block() {
        let dir = crate::bundle::sample::folder("split-rows");
        crate::bundle::sample::write_with(&dir, |name, text| {
            if name == "floorplan.def" {
                text.replace(
                    "ROW ROW_0 core 1080 1080 N DO 3600 BY 1 STEP 54 0 ;",
                    "ROW ROW_0 core 1080 1080 N DO 100 BY 1 STEP 54 0 ;\nROW ROW_0b core 50058 1080 N DO 2000 BY 1 STEP 54 0 ;",
                )
            } else {
                text
            }
        });
        let bundle = Bundle::load(&dir).unwrap();
        std::fs::remove_dir_all(&dir).unwrap();
        ChangeList::parse(GOOD, "c")
            .unwrap()
            .check(&bundle)
            .unwrap();
        let outside = GOOD.replace("50058 1080 N", "7020 1080 N");
        let err = ChangeList::parse(&outside, "c")
            .unwrap()
            .check(&bundle)
            .unwrap_err();
        assert!(err.to_string().contains("row site"), "{err}");
    }

    #[test]
    fn truncated_list_is_rejected() {
        let text = "calamansi-changes 1\ndesign top\nnet ctr_a\n";
        assert!(ChangeList::parse(text, "c").is_err());
        let text = "calamansi-changes 1\ndesign top\nnet ctr_a\nend 3\n";
        let err = ChangeList::parse(text, "c").unwrap_err();
        assert!(err.to_string().contains("c:4"));
    }
}
