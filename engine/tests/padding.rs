mod common;

use calamansi::bundle::Bundle;
use calamansi::liberty::Library;
use calamansi::pad::{Element, Knob, Lp, Outcome, Program, Sense, Side};
use common::Case;

// the engine's build skew, 0.40 B of a 750 ps period
const BUILD_BOUND: f64 = 9.0;

fn rise(library: &Library, cell: &str, slew: f64, load: f64) -> f64 {
    let (_, _, arc) = library.cell(cell).unwrap().single_arc().unwrap();
    arc.cell_rise.as_ref().unwrap().lookup(slew, load)
}

/// Padding elements of one branch with their slow and fast effects taken
/// from the corners' NLDM tables at 40 ps and 12 fF, driven by BUFx8.
fn elements(bundle: &Bundle, node: usize) -> Vec<Element> {
    let slow = &bundle.corners[bundle.corner_index("slow").unwrap()].library;
    let fast = &bundle.corners[bundle.corner_index("fast").unwrap()].library;
    let (slew, load) = (40.0, 12.0);
    let slope = |lib: &Library| rise(lib, "BUFx8_ASAP7_75t_R", slew, load + 1.0) - rise(lib, "BUFx8_ASAP7_75t_R", slew, load);
    let step = |lib: &Library| rise(lib, "BUFx4_ASAP7_75t_R", slew, load) - rise(lib, "BUFx8_ASAP7_75t_R", slew, load);

    // one um of M6 adds its capacitance to the driver and its resistance
    // in front of the load (11.9 ohm x 12 fF = 0.143 ps)
    let (r, c) = (11.9, 0.176);
    let wire = |lib: &Library| slope(lib) * c + r * load * 1e-3;
    vec![
        Element {
            knob: Knob::Wire { node, layer: "M6".into(), width_um: 0.032 },
            effect: vec![wire(slow), wire(fast)],
            cap_ff: c,
            max_units: 300.0,
            integral: false,
        },
        Element {
            knob: Knob::Load { node },
            effect: vec![slope(slow), slope(fast)],
            cap_ff: 1.0,
            max_units: 30.0,
            integral: false,
        },
        Element {
            knob: Knob::Resize { node, from: "BUFx8_ASAP7_75t_R".into(), to: "BUFx4_ASAP7_75t_R".into() },
            effect: vec![step(slow), step(fast)],
            cap_ff: -0.28,
            max_units: 1.0,
            integral: true,
        },
    ]
}

fn side(name: &str, slow: f64, fast: f64, elements: Vec<Element>) -> Side {
    Side { name: name.into(), window: vec![Some((slow, slow)), Some((fast, fast))], elements }
}

fn merge(sides: Vec<Side>, bound: f64) -> Program {
    Program {
        scenarios: vec!["func/slow".into(), "func/fast".into()],
        pairs: vec![(0, 1)],
        bound: vec![bound; 2],
        targets: None,
        sides,
        delay_weight: 0.0,
    }
}

/// Spread of the padded arrivals in each scenario, worked out from the
/// units the program chose and the elements' effects.
fn spreads(program: &Program, units: &[Vec<f64>]) -> Vec<f64> {
    (0..program.scenarios.len())
        .map(|s| {
            let arrivals: Vec<f64> = program
                .sides
                .iter()
                .zip(units)
                .map(|(side, u)| side.window[s].unwrap().0 + side.elements.iter().zip(u).map(|(e, n)| e.effect[s] * n).sum::<f64>())
                .collect();
            arrivals.iter().cloned().fold(f64::MIN, f64::max) - arrivals.iter().cloned().fold(f64::MAX, f64::min)
        })
        .collect()
}

fn solved_on_both_sides(program: &Program) {
    let Outcome::Solved(padding) = program.solve_whole() else {
        panic!("the two-sided program must solve the merge");
    };
    for (s, spread) in spreads(program, &padding.units).iter().enumerate() {
        assert!(*spread <= program.bound[s] + 1e-6, "{}: spread {spread}", program.scenarios[s]);
    }
    for (p, units) in padding.units.iter().enumerate() {
        assert!(units.iter().any(|u| *u > 1e-6), "side {} is not padded", program.sides[p].name);
        for (e, u) in program.sides[p].elements.iter().zip(units) {
            assert!(*u >= -1e-9 && *u <= e.max_units + 1e-9);
            if e.integral {
                assert!((u - u.round()).abs() < 1e-9, "a size step is whole");
            }
        }
    }

    // neither side can do it alone
    for alone in 0..program.sides.len() {
        let mut one = program.clone();
        for (p, side) in one.sides.iter_mut().enumerate() {
            if p != alone {
                side.elements.clear();
            }
        }
        assert!(matches!(one.solve(), Outcome::Infeasible(_)), "{} alone", program.sides[alone].name);
    }
}

#[test]
fn element_ratios_from_the_tables_are_those_of_asap7() {
    let bundle = Case::new("ratios").load().unwrap();
    let e = elements(&bundle, 1);
    let ratio = |k: usize| e[k].effect[0] / e[k].effect[1];
    // wire with its driver near 1.4, load slope and a size step above 2
    assert!((1.3..1.5).contains(&ratio(0)), "wire {}", ratio(0));
    assert!((2.0..2.5).contains(&ratio(1)), "load {}", ratio(1));
    assert!((2.0..2.5).contains(&ratio(2)), "size step {}", ratio(2));
}

#[test]
fn tile_late_at_slow_and_early_at_fast_is_padded_on_both_sides() {
    let bundle = Case::new("two-sided").load().unwrap();
    // the tile is 15 ps later than the dmux at SS and 13 ps earlier at FF
    let program = merge(
        vec![side("tile", 215.0, 87.0, elements(&bundle, 1)), side("dmux", 200.0, 100.0, elements(&bundle, 2))],
        BUILD_BOUND,
    );
    solved_on_both_sides(&program);
}

#[test]
fn refinement_error_of_plus_8_at_slow_and_minus_5_at_fast_is_fixed_by_the_two_sided_program() {
    let bundle = Case::new("refine-error").load().unwrap();
    // measured against the other branch, left within 2 ps
    let program = merge(
        vec![side("measured", 108.0, 45.0, elements(&bundle, 1)), side("other", 100.0, 50.0, elements(&bundle, 2))],
        2.0,
    );
    solved_on_both_sides(&program);
}

/// Checks a Farkas certificate by hand: with every row written as a x <= b
/// and the multipliers of inequalities non-negative, the combined row has no
/// negative coefficient and a negative right-hand side, so for x >= 0 it
/// reads 0 <= (sum y a) x <= sum y b < 0.
fn refutes(lp: &Lp, multiplier: &dyn Fn(&str) -> f64) -> Result<(), String> {
    let rows = lp.all_rows();
    let mut labels: Vec<&str> = rows.iter().map(|r| r.label.as_str()).collect();
    labels.sort();
    labels.dedup();
    if labels.len() != rows.len() {
        return Err("row labels are not unique".into());
    }
    let mut combined = vec![0.0; lp.variables()];
    let mut rhs = 0.0;
    for row in &rows {
        let y = multiplier(&row.label);
        let sign = match row.sense {
            Sense::Le => 1.0,
            Sense::Ge => -1.0,
            Sense::Eq => 1.0,
        };
        if row.sense != Sense::Eq && y < -1e-9 {
            return Err(format!("negative multiplier {y} on {}", row.label));
        }
        for (j, a) in row.coef.iter().enumerate() {
            combined[j] += sign * y * a;
        }
        rhs += sign * y * row.rhs;
    }
    if let Some(j) = combined.iter().position(|c| *c < -1e-7) {
        return Err(format!("combined coefficient {} of x{j} is negative", combined[j]));
    }
    if rhs >= -1e-7 {
        return Err(format!("combined right-hand side {rhs} is not negative"));
    }
    Ok(())
}

#[test]
fn infeasible_path_is_proved_by_its_certificate() {
    let bundle = Case::new("certificate").load().unwrap();
    // the port needs 30 ps more at SS and only 5 ps more at FF, a ratio of 6
    let mut program = merge(vec![side("u_tile1/clk", 200.0, 90.0, elements(&bundle, 1))], BUILD_BOUND);
    program.targets = Some(vec![Some((229.0, 231.0)), Some((94.0, 96.0))]);
    let Outcome::Infeasible(certificate) = program.solve() else {
        panic!("a ratio of 6 is outside every element's");
    };
    let lp = program.lp();
    let value = |label: &str| certificate.multipliers.iter().find(|m| m.row == label).map_or(0.0, |m| m.value);
    refutes(&lp, &value).unwrap();
    for m in &certificate.multipliers {
        assert!(lp.all_rows().iter().any(|r| r.label == m.row), "multiplier on unknown row {}", m.row);
    }

    // the ratios printed beside it
    let required = certificate.required_ratio[0].unwrap();
    assert!((required - 6.0).abs() < 1e-6, "{required}");
    let (low, high) = certificate.achievable_ratio.unwrap();
    let e = elements(&bundle, 1);
    let ratios: Vec<f64> = e.iter().map(|x| x.effect[0] / x.effect[1]).collect();
    assert!((low - ratios.iter().cloned().fold(f64::MAX, f64::min)).abs() < 1e-9);
    assert!((high - ratios.iter().cloned().fold(f64::MIN, f64::max)).abs() < 1e-9);
    assert!(required > high);

    // the same multipliers do not refute a program that has a solution
    let mut feasible = program.clone();
    feasible.targets = Some(vec![Some((229.0, 231.0)), Some((108.0, 120.0))]);
    assert!(matches!(feasible.solve(), Outcome::Solved(_)));
    assert!(refutes(&feasible.lp(), &value).is_err());
}

#[test]
fn infeasible_merge_with_little_padding_is_proved_by_its_certificate() {
    let bundle = Case::new("certificate-merge").load().unwrap();
    let mut a = elements(&bundle, 1);
    let mut b = elements(&bundle, 2);
    for e in a.iter_mut().chain(b.iter_mut()) {
        e.max_units = e.max_units.min(if e.integral { 1.0 } else { 4.0 });
    }
    let program = merge(vec![side("tile", 230.0, 95.0, a), side("dmux", 200.0, 100.0, b)], BUILD_BOUND);
    let Outcome::Infeasible(certificate) = program.solve() else {
        panic!("30 ps at SS cannot come from four units of padding");
    };
    let lp = program.lp();
    let value = |label: &str| certificate.multipliers.iter().find(|m| m.row == label).map_or(0.0, |m| m.value);
    refutes(&lp, &value).unwrap();
    assert!(certificate.gap_ps > 0.0);
}
