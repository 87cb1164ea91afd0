use crate::geom::{Orient, Point, Rect};
use crate::json::GcellSpec;

#[derive(Clone, Copy, Debug, PartialEq, Eq)]
pub enum GcellState {
    Free,
    /// tracks left of the full count
    Partial(u32),
    Blocked,
}

#[derive(Clone, Debug, PartialEq)]
pub struct GridLayer {
    pub name: String,
    pub horizontal: bool,
    pub pitch: i64,
    /// tracks that cross one gcell when nothing blocks it
    pub full: u32,
    /// tracks of each gcell before blockages, row major (iy * nx + ix)
    pub tracks: Vec<u32>,
    /// tracks left in each gcell
    pub capacity: Vec<u32>,
    /// track positions across the layer's direction, sorted, when known
    pub positions: Vec<i64>,
}

/// Routing resources on the global router's gcell grid, one plane per layer.
#[derive(Clone, Debug, PartialEq)]
pub struct Grid {
    pub x0: i64,
    pub y0: i64,
    pub dx: i64,
    pub dy: i64,
    pub nx: usize,
    pub ny: usize,
    pub layers: Vec<GridLayer>,
}

impl Grid {
    pub fn empty(spec: &GcellSpec) -> Grid {
        Grid {
            x0: spec.x0,
            y0: spec.y0,
            dx: spec.dx,
            dy: spec.dy,
            nx: spec.nx,
            ny: spec.ny,
            layers: Vec::new(),
        }
    }

    pub fn add_layer(&mut self, name: &str, horizontal: bool, pitch: i64) -> usize {
        let span = if horizontal { self.dy } else { self.dx };
        let full = if pitch > 0 {
            (span / pitch).max(0) as u32
        } else {
            0
        };
        self.layers.push(GridLayer {
            name: name.to_string(),
            horizontal,
            pitch,
            full,
            tracks: vec![full; self.nx * self.ny],
            capacity: vec![full; self.nx * self.ny],
            positions: Vec::new(),
        });
        self.layers.len() - 1
    }

    /// Sets a layer's track count per gcell from the track positions
    /// across its direction (y of a horizontal layer's tracks, x of a
    /// vertical one's).
    pub fn set_tracks(&mut self, layer: usize, positions: &[i64]) {
        let horizontal = self.layers[layer].horizontal;
        let (origin, step, count) = if horizontal {
            (self.y0, self.dy, self.ny)
        } else {
            (self.x0, self.dx, self.nx)
        };
        let mut per_line = vec![0u32; count];
        for &p in positions {
            if p < origin {
                continue;
            }
            let k = ((p - origin) / step) as usize;
            if k < count {
                per_line[k] += 1;
            }
        }
        let full = per_line.iter().copied().max().unwrap_or(0);
        let (nx, ny) = (self.nx, self.ny);
        let l = &mut self.layers[layer];
        l.full = full;
        l.positions = positions.to_vec();
        l.positions.sort_unstable();
        for iy in 0..ny {
            for ix in 0..nx {
                let n = if horizontal {
                    per_line[iy]
                } else {
                    per_line[ix]
                };
                l.tracks[iy * nx + ix] = n;
                l.capacity[iy * nx + ix] = n;
            }
        }
    }

    pub fn layer_index(&self, name: &str) -> Option<usize> {
        self.layers.iter().position(|l| l.name == name)
    }

    pub fn index(&self, ix: usize, iy: usize) -> usize {
        iy * self.nx + ix
    }

    /// Gcell holding a point. The last row and column also take the strip
    /// of less than a gcell that the router's grid leaves at the die edge.
    pub fn gcell_at(&self, p: Point) -> Option<(usize, usize)> {
        if p.x < self.x0 || p.y < self.y0 {
            return None;
        }
        let ix = ((p.x - self.x0) / self.dx) as usize;
        let iy = ((p.y - self.y0) / self.dy) as usize;
        let ix = if ix == self.nx && p.x <= self.x0 + self.nx as i64 * self.dx + self.dx {
            ix - 1
        } else {
            ix
        };
        let iy = if iy == self.ny && p.y <= self.y0 + self.ny as i64 * self.dy + self.dy {
            iy - 1
        } else {
            iy
        };
        if ix < self.nx && iy < self.ny {
            Some((ix, iy))
        } else {
            None
        }
    }

    /// Clamped gcell of a point, for points just outside the grid.
    pub fn gcell_clamped(&self, p: Point) -> (usize, usize) {
        let ix = ((p.x - self.x0).max(0) / self.dx) as usize;
        let iy = ((p.y - self.y0).max(0) / self.dy) as usize;
        (ix.min(self.nx - 1), iy.min(self.ny - 1))
    }

    pub fn gcell_rect(&self, ix: usize, iy: usize) -> Rect {
        let x1 = self.x0 + ix as i64 * self.dx;
        let y1 = self.y0 + iy as i64 * self.dy;
        Rect::new(x1, y1, x1 + self.dx, y1 + self.dy)
    }

    pub fn gcell_center(&self, ix: usize, iy: usize) -> Point {
        self.gcell_rect(ix, iy).center()
    }

    /// Gcell index ranges covered by the interior of a rectangle.
    pub fn gcells_under(&self, r: &Rect) -> Option<(usize, usize, usize, usize)> {
        let span = |lo: i64, hi: i64, origin: i64, step: i64, n: usize| -> Option<(usize, usize)> {
            let a = ((lo - origin).max(0)) / step;
            let b = ((hi - origin - 1).max(0)) / step;
            if hi <= origin || a as usize >= n {
                return None;
            }
            Some((a as usize, (b as usize).min(n - 1)))
        };
        let (ix1, ix2) = span(r.x1, r.x2.max(r.x1 + 1), self.x0, self.dx, self.nx)?;
        let (iy1, iy2) = span(r.y1, r.y2.max(r.y1 + 1), self.y0, self.dy, self.ny)?;
        Some((ix1, iy1, ix2, iy2))
    }

    pub fn capacity(&self, layer: usize, ix: usize, iy: usize) -> u32 {
        self.layers[layer].capacity[self.index(ix, iy)]
    }

    pub fn state(&self, layer: usize, ix: usize, iy: usize) -> GcellState {
        let l = &self.layers[layer];
        let k = self.index(ix, iy);
        let c = l.capacity[k];
        if c == 0 {
            GcellState::Blocked
        } else if c >= l.tracks[k] {
            GcellState::Free
        } else {
            GcellState::Partial(c)
        }
    }

    /// Removes the tracks that a shape on `layer` covers in every gcell it
    /// touches. A shape as wide as the gcell across the tracks blocks it.
    pub fn block(&mut self, layer: usize, r: &Rect) {
        let Some((ix1, iy1, ix2, iy2)) = self.gcells_under(r) else {
            return;
        };
        let pitch = self.layers[layer].pitch.max(1);
        let horizontal = self.layers[layer].horizontal;
        for iy in iy1..=iy2 {
            for ix in ix1..=ix2 {
                let cell = self.gcell_rect(ix, iy);
                let Some(cut) = cell.intersection(r) else {
                    continue;
                };
                let across = if horizontal {
                    cut.height()
                } else {
                    cut.width()
                };
                let along = if horizontal {
                    cut.width()
                } else {
                    cut.height()
                };
                if along <= 0 {
                    continue;
                }
                let taken = self.tracks_taken(layer, &cell, r, across, pitch);
                let k = self.index(ix, iy);
                let c = &mut self.layers[layer].capacity[k];
                *c = c.saturating_sub(taken);
            }
        }
    }

    /// Tracks of one gcell that a shape takes. A track is taken when a wire
    /// on it would come within spacing of the shape; with width and spacing
    /// each half the pitch, that is three quarters of a pitch from the
    /// shape's edge. Without known track positions, the shape takes the
    /// tracks it covers plus one.
    fn tracks_taken(&self, layer: usize, cell: &Rect, r: &Rect, across: i64, pitch: i64) -> u32 {
        let l = &self.layers[layer];
        if l.positions.is_empty() {
            return (across / pitch + 1) as u32;
        }
        let (cell_low, cell_high, low, high) = if l.horizontal {
            (cell.y1, cell.y2, r.y1, r.y2)
        } else {
            (cell.x1, cell.x2, r.x1, r.x2)
        };
        let halo = 3 * pitch / 4;
        let from = cell_low.max(low - halo + 1);
        let to = cell_high.min(high + halo);
        if from >= to {
            return 0;
        }
        let first = l.positions.partition_point(|&p| p < from);
        let last = l.positions.partition_point(|&p| p < to);
        (last - first) as u32
    }

    pub fn block_fully(&mut self, layer: usize, r: &Rect) {
        let Some((ix1, iy1, ix2, iy2)) = self.gcells_under(r) else {
            return;
        };
        for iy in iy1..=iy2 {
            for ix in ix1..=ix2 {
                if self.gcell_rect(ix, iy).overlaps(r) {
                    let k = self.index(ix, iy);
                    self.layers[layer].capacity[k] = 0;
                }
            }
        }
    }
}

#[derive(Clone, Debug, PartialEq)]
pub struct SiteRow {
    pub name: String,
    pub origin: Point,
    pub orient: Orient,
    pub count: usize,
    pub step: i64,
    pub height: i64,
    /// site taken by a cell, partition or blockage
    pub used: Vec<bool>,
}

impl SiteRow {
    pub fn site_x(&self, index: usize) -> i64 {
        self.origin.x + index as i64 * self.step
    }

    pub fn rect(&self) -> Rect {
        Rect::new(
            self.origin.x,
            self.origin.y,
            self.origin.x + self.count as i64 * self.step,
            self.origin.y + self.height,
        )
    }
}

/// A run of free sites in one row.
#[derive(Clone, Copy, Debug, PartialEq, Eq)]
pub struct SitePlace {
    pub row: usize,
    pub first: usize,
    pub sites: usize,
    pub location: Point,
    pub orient: Orient,
}

/// Free row sites for buffers, outside partitions, placed cells and
/// placement blockages.
#[derive(Clone, Debug, Default, PartialEq)]
pub struct Sites {
    pub site_width: i64,
    pub site_height: i64,
    pub rows: Vec<SiteRow>,
}

impl Sites {
    /// Marks every site whose interior overlaps `r` as used.
    pub fn take(&mut self, r: &Rect) {
        for row in &mut self.rows {
            let rr = row.rect();
            if !(r.y1 < rr.y2 && rr.y1 < r.y2) {
                continue;
            }
            if row.step <= 0 {
                continue;
            }
            let a = ((r.x1 - row.origin.x).div_euclid(row.step)).max(0);
            let b = ((r.x2 - row.origin.x - 1).div_euclid(row.step)).min(row.count as i64 - 1);
            let mut i = a;
            while i <= b {
                row.used[i as usize] = true;
                i += 1;
            }
        }
    }

    pub fn is_free(&self, place: &SitePlace) -> bool {
        let row = &self.rows[place.row];
        place.first + place.sites <= row.count
            && row.used[place.first..place.first + place.sites]
                .iter()
                .all(|u| !u)
    }

    pub fn occupy(&mut self, place: &SitePlace) {
        let row = &mut self.rows[place.row];
        for u in &mut row.used[place.first..place.first + place.sites] {
            *u = true;
        }
    }

    pub fn release(&mut self, place: &SitePlace) {
        let row = &mut self.rows[place.row];
        for u in &mut row.used[place.first..place.first + place.sites] {
            *u = false;
        }
    }

    /// Nearest run of `sites` free sites to `p`, measured from the run's
    /// centre. Ties go to the lower row and the lower x.
    pub fn nearest_free(&self, p: Point, sites: usize) -> Option<SitePlace> {
        let mut best: Option<(i64, SitePlace)> = None;
        for (r, row) in self.rows.iter().enumerate() {
            if sites == 0 || sites > row.count {
                continue;
            }
            let cy = row.origin.y + row.height / 2;
            let dy = (cy - p.y).abs();
            if let Some((d, _)) = best {
                if dy >= d {
                    continue;
                }
            }
            let half = sites as i64 * row.step / 2;
            let mut run = 0usize;
            for i in 0..row.count {
                if row.used[i] {
                    run = 0;
                    continue;
                }
                run += 1;
                if run < sites {
                    continue;
                }
                let first = i + 1 - sites;
                let cx = row.site_x(first) + half;
                let d = dy + (cx - p.x).abs();
                if best.is_none_or(|(b, _)| d < b) {
                    best = Some((
                        d,
                        SitePlace {
                            row: r,
                            first,
                            sites,
                            location: Point::new(row.site_x(first), row.origin.y),
                            orient: row.orient,
                        },
                    ));
                }
            }
        }
        best.map(|(_, place)| place)
    }
}

#[cfg(test)]
mod tests {
    use super::*;

    fn grid() -> Grid {
        let mut g = Grid::empty(&GcellSpec {
            x0: 0,
            y0: 0,
            dx: 1000,
            dy: 1000,
            nx: 4,
            ny: 3,
        });
        let h = g.add_layer("M6", true, 100);
        let positions: Vec<i64> = (0..30).map(|k| 50 + 100 * k).collect();
        g.set_tracks(h, &positions);
        g
    }

    #[test]
    fn tracks_and_blocking() {
        let mut g = grid();
        assert_eq!(g.capacity(0, 2, 1), 10);
        assert_eq!(g.state(0, 2, 1), GcellState::Free);

        // a strap 150 DBU wide takes the tracks it covers and the one beside
        // it within spacing
        g.block(0, &Rect::new(0, 1400, 4000, 1550));
        assert_eq!(g.state(0, 3, 1), GcellState::Partial(7));
        assert_eq!(g.state(0, 3, 0), GcellState::Free);

        // no wire fits between two straps a pitch apart
        g.block(0, &Rect::new(0, 300, 1000, 450));
        g.block(0, &Rect::new(0, 550, 1000, 700));
        assert_eq!(g.state(0, 0, 0), GcellState::Partial(4));

        // a shape filling a gcell across the tracks blocks it
        g.block(0, &Rect::new(1000, 2000, 2000, 3000));
        assert_eq!(g.state(0, 1, 2), GcellState::Blocked);
        assert_eq!(g.state(0, 0, 2), GcellState::Free);
    }

    #[test]
    fn gcell_lookup_at_edges() {
        let g = grid();
        assert_eq!(g.gcell_at(Point::new(0, 0)), Some((0, 0)));
        assert_eq!(g.gcell_at(Point::new(4000, 3000)), Some((3, 2)));
        assert_eq!(g.gcell_at(Point::new(4001, 0)), Some((3, 0)));
        assert_eq!(g.gcell_at(Point::new(5001, 0)), None);
        assert_eq!(g.gcell_clamped(Point::new(-5, 9000)), (0, 2));
        assert_eq!(g.gcell_rect(1, 2), Rect::new(1000, 2000, 2000, 3000));
        assert_eq!(
            g.gcells_under(&Rect::new(999, 0, 1001, 1000)),
            Some((0, 0, 1, 0))
        );
    }

    #[test]
    fn nearest_free_run() {
        let row = |y: i64, orient| SiteRow {
            name: format!("r{y}"),
            origin: Point::new(0, y),
            orient,
            count: 20,
            step: 54,
            height: 270,
            used: vec![false; 20],
        };
        let mut sites = Sites {
            site_width: 54,
            site_height: 270,
            rows: vec![row(0, Orient::N), row(270, Orient::FS)],
        };
        sites.take(&Rect::new(0, 0, 540, 270));
        let place = sites.nearest_free(Point::new(700, 100), 4).unwrap();
        assert_eq!(
            (place.row, place.first, place.location),
            (0, 11, Point::new(594, 0))
        );
        let upper = sites.nearest_free(Point::new(100, 400), 4).unwrap();
        assert_eq!((upper.row, upper.first, upper.orient), (1, 0, Orient::FS));
        sites.occupy(&upper);
        assert!(!sites.is_free(&upper));
        sites.release(&upper);
        assert!(sites.is_free(&upper));
        assert!(sites.nearest_free(Point::new(0, 0), 21).is_none());
    }
}
