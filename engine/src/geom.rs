use crate::Error;
use serde::{Deserialize, Serialize};
use std::fmt;

#[derive(
    Clone, Copy, Debug, Default, PartialEq, Eq, Hash, PartialOrd, Ord, Serialize, Deserialize,
)]
pub struct Point {
    pub x: i64,
    pub y: i64,
}

impl Point {
    pub fn new(x: i64, y: i64) -> Point {
        Point { x, y }
    }

    pub fn manhattan(&self, other: &Point) -> i64 {
        (self.x - other.x).abs() + (self.y - other.y).abs()
    }
}

/// Closed rectangle with x1 <= x2 and y1 <= y2.
#[derive(Clone, Copy, Debug, Default, PartialEq, Eq, Hash, Serialize, Deserialize)]
pub struct Rect {
    pub x1: i64,
    pub y1: i64,
    pub x2: i64,
    pub y2: i64,
}

impl Rect {
    pub fn new(xa: i64, ya: i64, xb: i64, yb: i64) -> Rect {
        Rect {
            x1: xa.min(xb),
            y1: ya.min(yb),
            x2: xa.max(xb),
            y2: ya.max(yb),
        }
    }

    pub fn from_points(a: Point, b: Point) -> Rect {
        Rect::new(a.x, a.y, b.x, b.y)
    }

    pub fn width(&self) -> i64 {
        self.x2 - self.x1
    }

    pub fn height(&self) -> i64 {
        self.y2 - self.y1
    }

    pub fn area(&self) -> i64 {
        self.width() * self.height()
    }

    pub fn center(&self) -> Point {
        Point::new((self.x1 + self.x2) / 2, (self.y1 + self.y2) / 2)
    }

    pub fn contains(&self, p: Point) -> bool {
        p.x >= self.x1 && p.x <= self.x2 && p.y >= self.y1 && p.y <= self.y2
    }

    pub fn contains_rect(&self, other: &Rect) -> bool {
        other.x1 >= self.x1 && other.x2 <= self.x2 && other.y1 >= self.y1 && other.y2 <= self.y2
    }

    /// True when the interiors overlap; touching edges do not count.
    pub fn overlaps(&self, other: &Rect) -> bool {
        self.x1 < other.x2 && other.x1 < self.x2 && self.y1 < other.y2 && other.y1 < self.y2
    }

    pub fn intersection(&self, other: &Rect) -> Option<Rect> {
        let r = Rect {
            x1: self.x1.max(other.x1),
            y1: self.y1.max(other.y1),
            x2: self.x2.min(other.x2),
            y2: self.y2.min(other.y2),
        };
        if r.x1 <= r.x2 && r.y1 <= r.y2 {
            Some(r)
        } else {
            None
        }
    }

    pub fn union(&self, other: &Rect) -> Rect {
        Rect {
            x1: self.x1.min(other.x1),
            y1: self.y1.min(other.y1),
            x2: self.x2.max(other.x2),
            y2: self.y2.max(other.y2),
        }
    }

    pub fn translate(&self, dx: i64, dy: i64) -> Rect {
        Rect {
            x1: self.x1 + dx,
            y1: self.y1 + dy,
            x2: self.x2 + dx,
            y2: self.y2 + dy,
        }
    }

    pub fn bloat(&self, d: i64) -> Rect {
        Rect {
            x1: self.x1 - d,
            y1: self.y1 - d,
            x2: self.x2 + d,
            y2: self.y2 + d,
        }
    }

    /// Distance from a point to the rectangle, zero inside.
    pub fn distance(&self, p: Point) -> i64 {
        let dx = (self.x1 - p.x).max(0).max(p.x - self.x2);
        let dy = (self.y1 - p.y).max(0).max(p.y - self.y2);
        dx + dy
    }
}

/// Placement orientation. Only the orientations that keep the master's
/// width along x are accepted: a rotated partition is an input error.
#[derive(Clone, Copy, Debug, PartialEq, Eq, Hash, Serialize, Deserialize)]
pub enum Orient {
    N,
    S,
    FN,
    FS,
}

impl Orient {
    /// Parses a DEF orientation; `object` names the instance in the error.
    pub fn parse(text: &str, object: &str) -> Result<Orient, Error> {
        match text {
            "N" => Ok(Orient::N),
            "S" => Ok(Orient::S),
            "FN" => Ok(Orient::FN),
            "FS" => Ok(Orient::FS),
            _ => Err(Error::input(format!(
                "{object}: orientation {text} is a rotation; only N, S, FN and FS are supported"
            ))),
        }
    }

    pub fn name(&self) -> &'static str {
        match self {
            Orient::N => "N",
            Orient::S => "S",
            Orient::FN => "FN",
            Orient::FS => "FS",
        }
    }

    pub fn flips_x(&self) -> bool {
        matches!(self, Orient::S | Orient::FN)
    }

    pub fn flips_y(&self) -> bool {
        matches!(self, Orient::S | Orient::FS)
    }

    /// Maps a master-relative point to the die for a cell of master size
    /// `size` (width, height) placed with its bounding box at `origin`.
    pub fn transform_point(&self, p: Point, origin: Point, size: (i64, i64)) -> Point {
        let x = if self.flips_x() { size.0 - p.x } else { p.x };
        let y = if self.flips_y() { size.1 - p.y } else { p.y };
        Point::new(origin.x + x, origin.y + y)
    }

    pub fn transform_rect(&self, r: &Rect, origin: Point, size: (i64, i64)) -> Rect {
        let a = self.transform_point(Point::new(r.x1, r.y1), origin, size);
        let b = self.transform_point(Point::new(r.x2, r.y2), origin, size);
        Rect::from_points(a, b)
    }
}

impl fmt::Display for Orient {
    fn fmt(&self, f: &mut fmt::Formatter<'_>) -> fmt::Result {
        f.write_str(self.name())
    }
}

/// Converts a length in um to DBU, rounding to the nearest unit.
pub fn um_to_dbu(um: f64, dbu_per_um: i64) -> i64 {
    (um * dbu_per_um as f64).round() as i64
}

pub fn dbu_to_um(dbu: i64, dbu_per_um: i64) -> f64 {
    dbu as f64 / dbu_per_um as f64
}

#[cfg(test)]
mod tests {
    use super::*;

    #[test]
    fn mirrored_pin_moves_to_the_other_side() {
        let size = (100_000, 50_000);
        let origin = Point::new(10_000, 20_000);
        let pin = Rect::new(0, 24_000, 200, 26_000);
        assert_eq!(
            Orient::N.transform_rect(&pin, origin, size),
            Rect::new(10_000, 44_000, 10_200, 46_000)
        );
        assert_eq!(
            Orient::FN.transform_rect(&pin, origin, size),
            Rect::new(109_800, 44_000, 110_000, 46_000)
        );
        assert_eq!(
            Orient::FS.transform_rect(&pin, origin, size),
            Rect::new(10_000, 44_000, 10_200, 46_000)
        );
        assert_eq!(
            Orient::S.transform_rect(&pin, origin, size),
            Rect::new(109_800, 44_000, 110_000, 46_000)
        );
        let corner = Point::new(0, 0);
        assert_eq!(
            Orient::FS.transform_point(corner, origin, size),
            Point::new(10_000, 70_000)
        );
        assert_eq!(
            Orient::S.transform_point(corner, origin, size),
            Point::new(110_000, 70_000)
        );
    }

    #[test]
    fn rotation_is_rejected_by_name() {
        let err = Orient::parse("R90", "u_tile1").unwrap_err();
        assert!(err.to_string().contains("u_tile1"));
        assert!(Orient::parse("FE", "u_tile2").is_err());
        assert!(Orient::parse("W", "u_tile2").is_err());
        assert_eq!(Orient::parse("S", "u").unwrap(), Orient::S);
    }

    #[test]
    fn rect_queries() {
        let a = Rect::new(0, 0, 10, 10);
        let b = Rect::new(10, 0, 20, 10);
        assert!(!a.overlaps(&b));
        assert_eq!(a.intersection(&b), Some(Rect::new(10, 0, 10, 10)));
        assert_eq!(a.distance(Point::new(15, 12)), 7);
    }
}
