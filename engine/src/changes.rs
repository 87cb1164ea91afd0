use crate::geom::{Orient, Rect};
use crate::{Error, Result};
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
                    format!("{} takes {} fields, found {}", fields[0], n - 1, fields.len() - 1),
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
                if fields.len() < 5 || !(fields.len() - 2).is_multiple_of(3) {
                    return Err(Error::at(source, line, "ndr takes NAME and LAYER WIDTH SPACING triples"));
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
                Change::Detach { inst: s(1), pin: s(2) }
            }
            "rule" => {
                count(3)?;
                Change::Rule { net: s(1), ndr: s(2) }
            }
            "guide" => {
                count(7)?;
                Change::Guide {
                    net: s(1),
                    layer: s(2),
                    rect: Rect::new(int(fields[3])?, int(fields[4])?, int(fields[5])?, int(fields[6])?),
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
            _ => return Err(Error::at(source, 1, format!("first line must be {HEADER:?}"))),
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
                let n: usize = fields[1]
                    .parse()
                    .map_err(|_| Error::at(source, number, format!("{} is not a count", fields[1])))?;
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
            return Err(Error::input(format!("{source}: no end line, the file is truncated")));
        }
        Ok(list)
    }
}

#[cfg(test)]
mod tests {
    use super::*;

    #[test]
    fn round_trip() {
        let mut list = ChangeList::default();
        list.push(Change::Design("top".into()));
        list.push(Change::Ndr("ctr_ndr_2w".into(), vec![("M6".into(), 64, 64), ("M7".into(), 64, 64)]));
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

    #[test]
    fn truncated_list_is_rejected() {
        let text = "calamansi-changes 1\ndesign top\nnet ctr_a\n";
        assert!(ChangeList::parse(text, "c").is_err());
        let text = "calamansi-changes 1\ndesign top\nnet ctr_a\nend 3\n";
        let err = ChangeList::parse(text, "c").unwrap_err();
        assert!(err.to_string().contains("c:4"));
    }
}
