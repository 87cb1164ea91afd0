mod common;

use calamansi::build::{self, Options};
use calamansi::bundle::Bundle;
use calamansi::changes::Change;
use calamansi::grid::GcellState;
use common::Case;

// the floorplan's channel between the partitions runs from y 50 um to 70 um;
// the M6 routing blockage covers gcells x 16..20, y 9..10, the wide wire of
// the held net shield covers gcell x 25, y 9..10 on M5, and the held net
// scan_bus runs on M4 along gcells x 23..28 of row 9
fn layer(bundle: &Bundle, name: &str) -> usize {
    bundle.grid.layer_index(name).unwrap()
}

#[test]
fn channel_cut_by_a_routing_blockage_and_a_held_wire_is_blocked_on_their_layers_only() {
    let case = Case::new("channel-cut");
    let bundle = case.load().unwrap();
    let grid = &bundle.grid;
    let (m4, m5, m6, m7) = (layer(&bundle, "M4"), layer(&bundle, "M5"), layer(&bundle, "M6"), layer(&bundle, "M7"));

    // routing blockage on M6
    for ix in 16..=20 {
        for iy in 9..=10 {
            assert_eq!(grid.state(m6, ix, iy), GcellState::Blocked, "M6 ({ix}, {iy})");
            for other in [m4, m5, m7] {
                assert_eq!(grid.state(other, ix, iy), GcellState::Free, "{} ({ix}, {iy})", grid.layers[other].name);
            }
        }
    }
    assert_eq!(grid.state(m6, 15, 9), GcellState::Free);
    assert_eq!(grid.state(m6, 21, 10), GcellState::Free);
    assert_eq!(grid.state(m6, 18, 8), GcellState::Free);

    // the held wide wire on M5
    for iy in 9..=10 {
        assert_eq!(grid.state(m5, 25, iy), GcellState::Blocked, "M5 (25, {iy})");
        for other in [m6, m7] {
            assert_eq!(grid.state(other, 25, iy), GcellState::Free);
        }
    }
    assert_eq!(grid.state(m4, 25, 10), GcellState::Free);
    assert_eq!(grid.state(m5, 24, 9), GcellState::Free);
    assert_eq!(grid.state(m5, 26, 9), GcellState::Free);

    // the held thin wire takes M4 tracks of the gcells it crosses and nothing else
    for ix in 23..=28 {
        let full = grid.layers[m4].tracks[grid.index(ix, 9)];
        match grid.state(m4, ix, 9) {
            GcellState::Partial(left) => assert!(left < full && left + 3 >= full, "M4 ({ix}, 9) {left} of {full}"),
            other => panic!("M4 ({ix}, 9) is {other:?}"),
        }
        assert_eq!(grid.state(m4, ix, 10), GcellState::Free);
        assert_eq!(grid.state(m6, ix, 9), GcellState::Free);
    }
    assert_eq!(grid.state(m4, 22, 9), GcellState::Free);
    assert_eq!(grid.state(m4, 29, 9), GcellState::Free);

    // without the held nets listed, their wires are ordinary signal wires
    let case = Case::new("channel-open");
    case.replace("manifest.json", r#""dont_touch_nets": ["scan_bus", "shield"]"#, r#""dont_touch_nets": []"#);
    let open = case.load().unwrap();
    assert_eq!(open.grid.state(m5, 25, 9), GcellState::Free);
    assert_eq!(open.grid.state(m4, 25, 9), GcellState::Free);
}

#[test]
fn trunk_guides_stay_off_blocked_gcells() {
    let case = Case::new("channel-guides");
    let bundle = case.load().unwrap();
    let output = build::run(&bundle, &Options::default()).unwrap();
    let grid = &bundle.grid;

    // the gcells of the net's own pins may sit under a partition's obstruction
    let pins: Vec<(usize, usize)> = bundle
        .sinks
        .iter()
        .map(|s| s.location)
        .chain(std::iter::once(bundle.def.pin("clk_in").unwrap().location))
        .map(|p| grid.gcell_clamped(p))
        .collect();

    let mut guides = 0;
    for change in &output.changes.changes {
        let Change::Guide { net, layer, rect } = change else { continue };
        guides += 1;
        let l = grid.layer_index(layer).unwrap_or_else(|| panic!("guide of {net} on unknown layer {layer}"));
        let (ix1, iy1, ix2, iy2) = grid.gcells_under(rect).unwrap();
        for ix in ix1..=ix2 {
            for iy in iy1..=iy2 {
                if !grid.gcell_rect(ix, iy).overlaps(rect) || pins.contains(&(ix, iy)) {
                    continue;
                }
                assert_ne!(grid.state(l, ix, iy), GcellState::Blocked, "guide {layer} {rect:?} of {net} covers blocked gcell ({ix}, {iy})");
            }
        }
    }
    assert!(guides > 0);
}
