use calamansi::build;
use calamansi::bundle::Bundle;
use calamansi::dme::Kind;
use calamansi::json::{SinkKind, View};
use calamansi::refine;
use calamansi::tree::Tree;
use std::path::Path;

// usage: retime BUNDLE TREE [SPEF]
// The engine's timing of a stored tree, in every mode, corner and derate
// view, as JSON lines: one per trunk pin and one per partition port. With
// a SPEF of one corner, the trunk nets are timed on its parasitics at that
// corner instead of the engine's own wire, coupling taken to ground.
fn main() {
    let args: Vec<String> = std::env::args().collect();
    if args.len() != 3 && args.len() != 4 {
        eprintln!("usage: retime BUNDLE TREE [SPEF]");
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
        let spef = match args.get(3) {
            Some(path) => Some(spef::read(Path::new(path))?),
            None => None,
        };
        for slot in &settings.slots {
            let timing = match &spef {
                None => trunk.evaluate(&bundle, *slot)?,
                Some(nets) => trunk.evaluate_on(&bundle, *slot, true, &|d| spef::net_tree(&trunk, &bundle, slot.corner, nets, d))?,
            };
            let timing = &timing;
            let scenario = format!("{}/{}", bundle.modes[slot.mode].name, bundle.corners[slot.corner].name);
            let scenario = match slot.view {
                View::Late => scenario,
                View::Early => format!("{scenario}/early"),
            };
            for (n, node) in trunk.nodes.iter().enumerate() {
                let Some(arrival) = timing.arrival[n] else { continue };
                let pin = match node.kind {
                    Kind::Buffer => format!("{}/A", node.name),
                    Kind::Sink(s) if bundle.sinks[s].kind != SinkKind::Register => {
                        format!("{}/{}", bundle.sinks[s].inst, bundle.sinks[s].pin)
                    }
                    Kind::Logic(_) => format!("{} output", node.name),
                    _ => continue,
                };
                let port = timing.port[n].map_or("null".to_string(), |p| format!("{p:.4}"));
                println!(
                    "{{\"scenario\": \"{scenario}\", \"pin\": \"{pin}\", \"arrival_ps\": {arrival:.4}, \"slew_ps\": {:.4}, \"port_ps\": {port}}}",
                    timing.slew[n]
                );
            }
            for net in &timing.nets {
                if net.leaf {
                    continue;
                }
                println!(
                    "{{\"scenario\": \"{scenario}\", \"net\": \"{}\", \"wire_ff\": {:.4}, \"pin_ff\": {:.4}}}",
                    trunk.nodes[net.driver].net, net.wire_ff, net.pin_ff
                );
            }
        }
        Ok(())
    };
    if let Err(error) = run() {
        eprintln!("retime: {error}");
        std::process::exit(1);
    }
}

mod spef {
    use calamansi::bundle::Bundle;
    use calamansi::dme::{Kind, Trunk};
    use calamansi::timing::RcTree;
    use calamansi::{Error, Result};
    use std::collections::{HashMap, VecDeque};
    use std::path::Path;

    #[derive(Default)]
    pub struct Net {
        /// node name to ground capacitance, fF
        pub caps: HashMap<String, f64>,
        /// resistors as (node, node, ohm)
        pub resistors: Vec<(String, String, f64)>,
        /// driver node
        pub driver: Option<String>,
    }

    fn unescape(name: &str) -> String {
        name.replace('\\', "")
    }

    /// D_NET sections by net name, node names resolved as inst/pin or
    /// net:index.
    pub fn read(path: &Path) -> Result<HashMap<String, Net>> {
        let text = std::fs::read_to_string(path).map_err(|e| Error::io(format!("{}: {e}", path.display())))?;
        let mut map: HashMap<String, String> = HashMap::new();
        let mut nets = HashMap::new();
        let mut lines = text.lines().peekable();
        let resolve = |map: &HashMap<String, String>, token: &str| -> String {
            let (head, tail) = match token.split_once(':') {
                Some((h, t)) => (h, Some(t)),
                None => (token, None),
            };
            let name = map.get(head).cloned().unwrap_or_else(|| head.to_string());
            match tail {
                Some(t) => format!("{}:{t}", unescape(&name)),
                None => unescape(&name),
            }
        };
        let mut current: Option<(String, Net)> = None;
        let mut section = "";
        while let Some(line) = lines.next() {
            let line = line.trim();
            let fields: Vec<&str> = line.split_whitespace().collect();
            if fields.is_empty() {
                continue;
            }
            if fields[0] == "*NAME_MAP" {
                while let Some(next) = lines.peek() {
                    let f: Vec<&str> = next.split_whitespace().collect();
                    if f.len() == 2 && f[0].starts_with('*') && f[0][1..].chars().all(|c| c.is_ascii_digit()) {
                        map.insert(f[0].to_string(), f[1].to_string());
                        lines.next();
                    } else if f.is_empty() {
                        lines.next();
                    } else {
                        break;
                    }
                }
                continue;
            }
            match fields[0] {
                "*D_NET" => {
                    current = Some((resolve(&map, fields[1]), Net::default()));
                    section = "";
                }
                "*CONN" | "*CAP" | "*RES" => section = fields[0],
                "*END" => {
                    if let Some((name, net)) = current.take() {
                        nets.insert(name, net);
                    }
                }
                _ => {
                    let Some((_, net)) = current.as_mut() else { continue };
                    match section {
                        "*CONN" if fields.len() >= 3 => {
                            let node = resolve(&map, fields[1]);
                            let output = (fields[0] == "*I" && fields[2] == "O") || (fields[0] == "*P" && fields[2] == "I");
                            if output {
                                net.driver = Some(node);
                            }
                        }
                        "*CAP" if fields.len() == 3 => {
                            let c: f64 = fields[2].parse().map_err(|_| Error::input(format!("spef: {line}")))?;
                            *net.caps.entry(resolve(&map, fields[1])).or_default() += c * 1e3;
                        }
                        "*CAP" if fields.len() == 4 => {
                            let c: f64 = fields[3].parse().map_err(|_| Error::input(format!("spef: {line}")))?;
                            // both names take it to ground, and the tree keeps only its own nodes
                            *net.caps.entry(resolve(&map, fields[1])).or_default() += c * 1e3;
                            *net.caps.entry(resolve(&map, fields[2])).or_default() += c * 1e3;
                        }
                        "*RES" if fields.len() == 4 => {
                            let r: f64 = fields[3].parse().map_err(|_| Error::input(format!("spef: {line}")))?;
                            net.resistors.push((resolve(&map, fields[1]), resolve(&map, fields[2]), r));
                        }
                        _ => {}
                    }
                }
            }
        }
        Ok(nets)
    }

    /// RC tree of the net that `driver` drives, from its extracted
    /// parasitics, with the same sink order as the engine's own tree.
    pub fn net_tree(trunk: &Trunk, bundle: &Bundle, corner: usize, nets: &HashMap<String, Net>, driver: usize) -> Result<(RcTree, Vec<usize>)> {
        let (_, ends) = trunk.net_tree(driver, bundle, corner)?;
        let name = &trunk.nodes[driver].net;
        let net = nets.get(name).ok_or_else(|| Error::input(format!("spef: no net {name}")))?;
        let library = &bundle.corners[corner].library;
        let pin_of = |n: usize| -> String {
            let node = &trunk.nodes[n];
            match node.kind {
                Kind::Sink(s) => format!("{}:{}", bundle.sinks[s].inst, bundle.sinks[s].pin),
                _ => format!("{}:A", node.name),
            }
        };
        let start = net.driver.clone().ok_or_else(|| Error::input(format!("spef: net {name} has no driver")))?;
        let mut adjacent: HashMap<&str, Vec<(&str, f64)>> = HashMap::new();
        for (a, b, r) in &net.resistors {
            adjacent.entry(a).or_default().push((b, *r));
            adjacent.entry(b).or_default().push((a, *r));
        }
        // own nodes only: a coupling entry also names the other net's node
        let own = |node: &str| node == start || adjacent.contains_key(node);
        let mut tree = RcTree::new();
        tree.nodes[0].c_ff = net.caps.get(&start).copied().unwrap_or(0.0);
        let mut index: HashMap<&str, usize> = HashMap::new();
        index.insert(start.as_str(), 0);
        let mut queue = VecDeque::from([start.as_str()]);
        while let Some(at) = queue.pop_front() {
            for &(next, r) in adjacent.get(at).map(|v| v.as_slice()).unwrap_or(&[]) {
                if index.contains_key(next) {
                    continue;
                }
                let c = if own(next) { net.caps.get(next).copied().unwrap_or(0.0) } else { 0.0 };
                let i = tree.add(index[at], r, c);
                index.insert(next, i);
                queue.push_back(next);
            }
        }
        for (k, &n) in ends.iter().enumerate() {
            let pin = pin_of(n);
            let &i = index.get(pin.as_str()).ok_or_else(|| Error::input(format!("spef: net {name} has no pin {pin}")))?;
            let cap = trunk.pin_cap(n, bundle, corner, library)? + trunk.nodes[n].load_ff;
            tree.set_sink(i, k, cap);
        }
        for (pin, cap) in trunk.side_loads(driver, bundle, corner)? {
            let at = index.get(pin.replace('/', ":").as_str()).copied().unwrap_or(0);
            tree.nodes[at].pin_cap_ff += cap;
        }
        Ok((tree, ends))
    }
}
