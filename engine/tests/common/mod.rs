#![allow(dead_code)]

use calamansi::bundle::Bundle;
use serde_json::Value;
use std::path::{Path, PathBuf};
use std::process::{Command, Output};

pub fn cases() -> PathBuf {
    Path::new(env!("CARGO_MANIFEST_DIR")).join("../tests/cases/engine")
}

fn copy_tree(from: &Path, to: &Path) {
    std::fs::create_dir_all(to).unwrap();
    for entry in std::fs::read_dir(from).unwrap() {
        let entry = entry.unwrap();
        let target = to.join(entry.file_name());
        if entry.file_type().unwrap().is_dir() {
            copy_tree(&entry.path(), &target);
        } else {
            std::fs::copy(entry.path(), target).unwrap();
        }
    }
}

/// A private copy of the hand-made chip bundle, edited by one test and
/// removed when the test ends.
pub struct Case {
    pub dir: PathBuf,
}

impl Case {
    pub fn new(name: &str) -> Case {
        let dir = std::env::temp_dir().join(format!("calamansi-it-{}-{name}", std::process::id()));
        let _ = std::fs::remove_dir_all(&dir);
        copy_tree(&cases().join("chip"), &dir.join("bundle"));
        Case { dir }
    }

    pub fn bundle(&self) -> PathBuf {
        self.dir.join("bundle")
    }

    pub fn path(&self, name: &str) -> PathBuf {
        self.dir.join(name)
    }

    pub fn read(&self, file: &str) -> String {
        std::fs::read_to_string(self.bundle().join(file)).unwrap()
    }

    pub fn write(&self, file: &str, text: &str) {
        let path = self.bundle().join(file);
        std::fs::create_dir_all(path.parent().unwrap()).unwrap();
        std::fs::write(path, text).unwrap();
    }

    /// Replaces text that must be present, so a stale edit cannot pass silently.
    pub fn replace(&self, file: &str, from: &str, to: &str) {
        let text = self.read(file);
        assert!(text.contains(from), "{file} holds no {from:?}");
        self.write(file, &text.replacen(from, to, 1));
    }

    pub fn edit_json(&self, file: &str, edit: impl FnOnce(&mut Value)) {
        let mut value: Value = serde_json::from_str(&self.read(file)).unwrap();
        edit(&mut value);
        self.write(file, &serde_json::to_string_pretty(&value).unwrap());
    }

    /// Takes instances out of the floorplan and the clock network.
    pub fn drop_instances(&self, names: &[&str]) {
        let mut lines = Vec::new();
        for line in self.read("floorplan.def").lines() {
            let words: Vec<&str> = line.split_whitespace().collect();
            if words.len() > 1 && words[0] == "-" && names.contains(&words[1]) && line.contains(" + ") && line.ends_with(';') && (line.contains("FIXED") || line.contains("PLACED")) {
                continue;
            }
            let mut kept = line.to_string();
            for name in names {
                while let Some(start) = kept.find(&format!("( {name} ")) {
                    let end = start + kept[start..].find(')').unwrap() + 1;
                    let end = if kept[end..].starts_with(' ') { end + 1 } else { end };
                    kept.replace_range(start..end, "");
                }
            }
            lines.push(kept);
        }
        let count = lines
            .iter()
            .skip_while(|l| !l.starts_with("COMPONENTS"))
            .skip(1)
            .take_while(|l| !l.starts_with("END COMPONENTS"))
            .count();
        let text: Vec<String> = lines
            .into_iter()
            .map(|l| if l.starts_with("COMPONENTS") { format!("COMPONENTS {count} ;") } else { l })
            .collect();
        self.write("floorplan.def", &(text.join("\n") + "\n"));

        self.edit_json("clock_network.json", |network| {
            let keep = |inst: &Value| !names.contains(&inst.as_str().unwrap_or(""));
            network["sinks"].as_array_mut().unwrap().retain(|s| keep(&s["inst"]));
            for net in network["nets"].as_array_mut().unwrap() {
                net["sinks"].as_array_mut().unwrap().retain(|s| keep(&s[0]));
            }
        });
    }

    pub fn load(&self) -> calamansi::Result<Bundle> {
        Bundle::load(&self.bundle())
    }

    /// Runs the command-line tool from the case folder.
    pub fn run(&self, args: &[&str]) -> Output {
        Command::new(env!("CARGO_BIN_EXE_calamansi-cts"))
            .args(args)
            .current_dir(&self.dir)
            .output()
            .unwrap()
    }
}

impl Drop for Case {
    fn drop(&mut self) {
        if !std::thread::panicking() {
            let _ = std::fs::remove_dir_all(&self.dir);
        }
    }
}

/// The two-partition floorplan the trunk tests build on: the N tile and the
/// stream mux, with no top-level registers.
pub fn small(name: &str) -> Case {
    let case = Case::new(name);
    case.drop_instances(&["u_tile1", "u_tile2", "u_reg0", "u_reg1"]);
    case
}

pub fn close(a: f64, b: f64, tolerance: f64) -> bool {
    (a - b).abs() <= tolerance
}
