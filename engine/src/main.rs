use std::process::ExitCode;

fn main() -> ExitCode {
    let args: Vec<String> = std::env::args().skip(1).collect();
    match args.first().map(String::as_str) {
        Some("check" | "build" | "refine" | "eco") => {
            eprintln!("calamansi-cts: command {} is not available in this build", args[0]);
            ExitCode::from(2)
        }
        _ => {
            eprintln!("usage: calamansi-cts build|refine|eco|check --bundle DIR [options]");
            ExitCode::from(2)
        }
    }
}
