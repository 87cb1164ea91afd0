use calamansi::build;
use calamansi::bundle::Bundle;
use calamansi::dme::{self, Kind};
use calamansi::refine;
use calamansi::tree::Tree;
use std::path::Path;

// usage: register_arrivals BUNDLE TREE MEASURE
// The engine's register arrivals of a stored tree in every mode, corner
// and derate view as JSON lines, each with the arrival corrected by the
// register's measured error, the error taken against the tree that the
// measurement saw (the tree file's own corrections when it holds them).
fn main() {
    let args: Vec<String> = std::env::args().collect();
    if args.len() != 4 {
        eprintln!("usage: register_arrivals BUNDLE TREE MEASURE");
        std::process::exit(2);
    }
    let run = || -> calamansi::Result<()> {
        let bundle = Bundle::load(Path::new(&args[1]))?;
        let tree = Tree::read(Path::new(&args[2]))?;
        let (trunk, missing) = refine::from_tree(&bundle, &tree)?;
        if let Some(name) = missing.first() {
            return Err(calamansi::Error::input(format!("tree sink {name} is not in the bundle")));
        }
        let settings = build::settings(&bundle, &build::Options::default())?;
        let slots = &settings.slots;
        let timings = build::evaluate_all(&trunk, &bundle, slots)?;

        // errors from the tree file, else against this tree
        let mut errors = std::collections::HashMap::new();
        for c in &tree.corrections {
            errors.insert((c.sink.clone(), c.scenario.clone()), c.delta_ps);
        }
        if errors.is_empty() {
            let measured = refine::read_measured(Path::new(&args[3]))?;
            let found = refine::register_corrections_of(&bundle, &trunk, &timings, slots, &measured)?.unwrap_or_default();
            for ((node, s), delta) in found {
                errors.insert((trunk.nodes[node].name.clone(), dme::slot_name(&bundle, slots[s])), delta);
            }
        }
        let registers = refine::root_registers(&trunk, &bundle);
        for (s, slot) in slots.iter().enumerate() {
            let scenario = dme::slot_name(&bundle, *slot);
            for &r in &registers {
                let (Some(arrival), Kind::Sink(k)) = (timings[s].arrival[r], &trunk.nodes[r].kind) else { continue };
                let k = *k;
                let error = errors.get(&(trunk.nodes[r].name.clone(), scenario.clone())).copied();
                let line = serde_json::json!({
                    "scenario": scenario,
                    "inst": bundle.sinks[k].inst,
                    "pin": bundle.sinks[k].pin,
                    "model_ps": arrival,
                    "corrected_ps": error.map(|e| arrival + e),
                });
                println!("{line}");
            }
        }
        Ok(())
    };
    if let Err(error) = run() {
        eprintln!("register_arrivals: {error}");
        std::process::exit(1);
    }
}
