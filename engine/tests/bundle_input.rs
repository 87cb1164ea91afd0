mod common;

use calamansi::geom::Rect;
use calamansi::grid::GcellState;
use calamansi::json::View;
use calamansi::Error;
use common::{close, Case};

fn shape<'a>(shapes: &'a [(String, Rect)], layer: &str) -> &'a Rect {
    &shapes.iter().find(|(l, _)| l == layer).unwrap_or_else(|| panic!("no shape on {layer}")).1
}

#[test]
fn mirrored_partitions_carry_their_ports_and_obstructions_while_the_master_stays() {
    let case = Case::new("mirror");
    let bundle = case.load().unwrap();

    // master as written in its abstract
    let tile = bundle.lef.macro_named("tile").unwrap();
    assert_eq!(tile.size, (80000, 40000));
    assert_eq!(*shape(&tile.pin("clk").unwrap().shapes, "M5"), Rect::new(19900, 0, 20100, 200));
    assert_eq!(*shape(&tile.obstructions, "M6"), Rect::new(0, 30000, 12000, 40000));

    // N, FN (x mirrored) and S (both mirrored)
    let expected = [
        ("u_tile0", Rect::new(29900, 70000, 30100, 70200), Rect::new(10000, 100000, 22000, 110000)),
        ("u_tile1", Rect::new(189900, 70000, 190100, 70200), Rect::new(198000, 100000, 210000, 110000)),
        ("u_tile2", Rect::new(189900, 49800, 190100, 50000), Rect::new(198000, 10000, 210000, 20000)),
    ];
    for (inst, port, corner) in expected {
        let p = bundle.partition(inst).unwrap();
        assert_eq!(*shape(p.pin_shapes("clk").unwrap(), "M5"), port, "{inst} clock port");
        assert_eq!(*shape(&p.obstructions, "M6"), corner, "{inst} M6 obstruction");
        let sink = bundle.sinks.iter().find(|s| s.inst == inst).unwrap();
        assert_eq!(sink.location, port.center(), "{inst} sink location");
    }
    let tile1 = bundle.partition("u_tile1").unwrap();
    assert_eq!(tile1.outline, Rect::new(130000, 70000, 210000, 110000));

    // the master is unchanged after placing three copies of it
    let tile = bundle.lef.macro_named("tile").unwrap();
    assert_eq!(*shape(&tile.pin("clk").unwrap().shapes, "M5"), Rect::new(19900, 0, 20100, 200));
    assert_eq!(*shape(&tile.obstructions, "M6"), Rect::new(0, 30000, 12000, 40000));

    // the grid is blocked where the mirrored corner lands, not where an N copy would put it
    let m6 = bundle.grid.layer_index("M6").unwrap();
    assert_eq!(bundle.grid.state(m6, 33, 17), GcellState::Blocked);
    assert_eq!(bundle.grid.state(m6, 22, 17), GcellState::Free);
    assert_eq!(bundle.grid.state(m6, 33, 2), GcellState::Blocked);
    assert_eq!(bundle.grid.state(m6, 22, 7), GcellState::Free);
    assert_eq!(bundle.grid.state(m6, 2, 17), GcellState::Blocked);
}

#[test]
fn partition_placed_in_a_rotation_is_rejected_by_name_and_nothing_is_written() {
    // DEF W is R90, E is R270, FW and FE their mirrors
    for orient in ["W", "E", "FW", "FE"] {
        let case = Case::new(&format!("rotated-{orient}"));
        case.replace("floorplan.def", "( 130000 70000 ) FN", &format!("( 130000 70000 ) {orient}"));

        let err = case.load().unwrap_err();
        assert!(matches!(err, Error::Input(_)), "{orient}: {err}");
        assert!(err.message().contains("u_tile1"), "{orient}: {err}");

        let run = case.run(&["build", "--bundle", "bundle", "--out", "out"]);
        let stderr = String::from_utf8_lossy(&run.stderr);
        assert_eq!(run.status.code(), Some(2), "{orient}: {stderr}");
        assert!(stderr.contains("u_tile1"), "{orient}: {stderr}");
        assert!(!case.path("out").exists());

        // an empty folder given for the output stays empty
        std::fs::create_dir(case.path("empty")).unwrap();
        let run = case.run(&["build", "--bundle", "bundle", "--out", "empty"]);
        assert_eq!(run.status.code(), Some(2));
        assert_eq!(std::fs::read_dir(case.path("empty")).unwrap().count(), 0);
        let siblings: Vec<_> = std::fs::read_dir(&case.dir).unwrap().map(|e| e.unwrap().file_name()).collect();
        assert_eq!(siblings.len(), 2, "{siblings:?}");
    }
}

#[test]
fn partition_clock_port_without_latency_is_rejected_by_name() {
    let case = Case::new("no-latency");
    case.edit_json("latency.json", |latency| {
        latency["masters"].as_object_mut().unwrap().remove("dmux");
    });
    let err = case.load().unwrap_err();
    assert!(matches!(err, Error::Input(_)));
    assert!(err.message().contains("u_dmux/clk"), "{err}");
    let run = case.run(&["build", "--bundle", "bundle", "--out", "out"]);
    assert_eq!(run.status.code(), Some(2));
    assert!(String::from_utf8_lossy(&run.stderr).contains("u_dmux/clk"));
    assert!(!case.path("out").exists());

    // a table missing at one corner only
    let case = Case::new("no-fast-latency");
    case.edit_json("latency.json", |latency| {
        latency["masters"]["tile"]["clk"].as_object_mut().unwrap().remove("fast");
    });
    let err = case.load().unwrap_err();
    assert!(err.message().contains("u_tile0/clk") && err.message().contains("fast"), "{err}");
}

#[test]
fn latency_is_interpolated_at_the_port_slew_and_a_slew_outside_the_table_is_an_error() {
    let case = Case::new("latency");
    let bundle = case.load().unwrap();
    let slow = bundle.corner_index("slow").unwrap();
    let fast = bundle.corner_index("fast").unwrap();
    let tile = bundle.sinks.iter().find(|s| s.name() == "u_tile1/clk").unwrap();
    let latency = tile.latency.as_ref().unwrap();

    // table points and points between them
    let cases = [
        (slow, View::Late, 20.0, 243.5),
        (slow, View::Late, 80.0, 264.4),
        (slow, View::Late, 30.0, 246.85),
        (slow, View::Late, 60.0, 257.3),
        (slow, View::Early, 60.0, 232.8),
        (fast, View::Late, 30.0, 121.25),
        (fast, View::Early, 120.0, 124.95),
        (slow, View::Late, 10.0, 241.0),
        (slow, View::Late, 160.0, 296.0),
    ];
    for (corner, view, slew, expected) in cases {
        let got = latency.mean(corner, view, slew).unwrap();
        assert!(close(got, expected, 1e-9), "corner {corner} {view:?} at {slew} ps: {got}");
    }
    assert_eq!(latency.slew_range(slow), (10.0, 160.0));

    for slew in [9.0, 160.5, 200.0] {
        let err = latency.mean(slow, View::Late, slew).unwrap_err();
        assert!(err.message().contains("tile/clk"), "{err}");
    }

    // a table that stops at 80 ps is refused when the bundle is read
    let case = Case::new("latency-short");
    case.edit_json("latency.json", |latency| {
        let table = &mut latency["masters"]["dmux"]["clk"]["slow"];
        table["slew_ps"] = serde_json::json!([10, 20, 40, 80]);
        for view in ["late", "early"] {
            for stat in ["mean", "min", "max"] {
                table[view][stat].as_array_mut().unwrap().pop();
            }
        }
    });
    let err = case.load().unwrap_err();
    assert!(err.message().contains("dmux"), "{err}");
}

#[test]
fn built_ports_report_the_latency_of_their_own_slew() {
    let case = common::small("latency-report");
    let bundle = case.load().unwrap();
    let output = calamansi::build::run(&bundle, &Default::default()).unwrap();
    let mut seen = 0;
    for scenario in &output.report.scenarios {
        let corner = bundle.corner_index(&scenario.corner).unwrap();
        for port in &scenario.ports {
            let sink = bundle.sinks.iter().find(|s| s.inst == port.inst && s.pin == port.pin).unwrap();
            let latency = sink.latency.as_ref().unwrap();
            assert!(port.slew_ps >= 10.0 && port.slew_ps <= 160.0, "{} slew {}", port.inst, port.slew_ps);
            let expected = latency.mean(corner, View::Late, port.slew_ps).unwrap();
            assert!(close(port.latency_ps, expected, 1e-6), "{} {}: {} against {expected}", port.inst, scenario.corner, port.latency_ps);
            assert!(close(port.arrival_ps, port.trunk_ps + port.latency_ps, 1e-6));
            seen += 1;
        }
    }
    assert_eq!(seen, 4);
}
