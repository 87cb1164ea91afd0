#!/usr/bin/env python3
"""usage: compare.py BASE.json TRUNK.json [--rerun BASE2.json] [--noise-ps N] [--engine REPORT.json]

Judges a trunk's measurement against the bars and the stock baseline's.
Exit 0 when every bar is met, 1 when one is missed, 2 on unreadable input.
"""
import argparse
import json
import re
import sys
from pathlib import Path


# sys.exit with a message gives status 1, the same as a missed bar
def fail(message):
    print(f"compare.py: {message}", file=sys.stderr)
    sys.exit(2)


def load(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if report.get("format") != "calamansi-measure 1":
        fail(f"{path} is not a calamansi-measure 1 report")
    for key in ("bound_ps", "skew", "stage_counts", "trunk_violations", "capacitance", "timing", "drc"):
        if key not in report or report[key] is None:
            fail(f"{path} has no {key}")
    for scenario in report.get("scenarios", []):
        if "registers" not in scenario or "ports" not in scenario:
            fail(f"{path} scenario {scenario.get('mode')}/{scenario.get('corner')} "
                     "has no register window or ports")
    if not report.get("scenarios"):
        fail(f"{path} has no scenarios")
    return report


def engine_targets(path):
    """common target of each corner from an engine report"""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"compare.py: cannot read {path}: {error}")
    if report.get("format") != "calamansi-report 1" or "targets" not in report:
        sys.exit(f"compare.py: {path} is not a calamansi-report 1 report with targets")
    return report["targets"]


def arrivals(report, mode, corner):
    """latest and mean port arrival, and the register window, late view"""
    for scenario in report["scenarios"]:
        if (scenario["mode"], scenario["corner"], scenario.get("view", "late")) == (mode, corner, "late"):
            values = [port["arrival_ps"] for port in scenario["ports"]]
            return max(values), sum(values) / len(values), scenario["registers"]
    sys.exit(f"compare.py: no late view of {mode}/{corner}")


def timing_table(report):
    return {(row["mode"], row["corner"]): row for row in report["timing"]}


def rerun_noise(first, second):
    """largest difference of any timing figure between two unedited runs"""
    noise = 0.0
    one, two = timing_table(first), timing_table(second)
    for key, row in one.items():
        for field in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"):
            noise = max(noise, abs(row[field] - two[key][field]))
    return noise


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("trunk")
    parser.add_argument("--rerun")
    parser.add_argument("--noise-ps", type=float, default=None)
    parser.add_argument("--engine", help="engine report of the trunk, by default beside its measurement")
    args = parser.parse_args()
    base, trunk = load(args.base), load(args.trunk)
    noise = args.noise_ps
    if args.rerun:
        noise = rerun_noise(base, load(args.rerun))
    if noise is None:
        fail("give --rerun or --noise-ps")

    rows = []

    def bar(name, met, figure, step=None):
        step = re.sub(r"[^A-Za-z0-9_.-]+", "_", step or ".".join(name.split()))
        rows.append((name, "met" if met else "MISSED", figure, f"bar.{step}"))

    bound = trunk["bound_ps"]
    for entry in trunk["skew"]:
        base_entry = next(b for b in base["skew"] if b["mode"] == entry["mode"] and b["corner"] == entry["corner"])
        bar(f"skew {entry['mode']} {entry['corner']}", entry["skew_ps"] <= bound,
            f"{entry['skew_ps']:.1f} ps (bound {bound:.1f}, stock {base_entry['skew_ps']:.1f})")
    for mode, counts in sorted(trunk["stage_counts"].items()):
        bar(f"stages {mode}", len(counts) == 1,
            f"{counts} (stock {base['stage_counts'].get(mode)})")
    for corner, kinds in sorted(trunk["trunk_violations"].items()):
        for kind, figures in sorted(kinds.items()):
            bar(f"{kind} {corner}", figures["count"] == 0, f"{figures['count']} violations")
    base_timing = timing_table(base)
    for key, row in sorted(timing_table(trunk).items()):
        stock = base_timing[key]
        for field in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"):
            bar(f"{field[:-3]} {key[0]} {key[1]}", row[field] >= stock[field] - noise,
                f"{row[field]:.1f} ps (stock {stock[field]:.1f}, noise {noise:.1f})")
    bar("drc", trunk["drc"]["count"] <= base["drc"]["count"],
        f"{trunk['drc']['count']} (stock {base['drc']['count']})")
    trunk_cap = trunk["capacitance"]["trunk"]["total_ff"]
    stock_cap = base["capacitance"]["trunk"]["total_ff"]
    saving = 1.0 - trunk_cap / stock_cap if stock_cap else 0.0
    bar("trunk capacitance", saving >= 0.15,
        f"{trunk_cap:.1f} fF vs stock {stock_cap:.1f} fF, {100 * saving:.1f}% less", "trunk_capacitance")
    leaf, stock_leaf = trunk["capacitance"]["leaf"]["total_ff"], base["capacitance"]["leaf"]["total_ff"]
    bar("leaf capacitance", leaf <= stock_leaf, f"{leaf:.1f} fF vs stock {stock_leaf:.1f} fF",
        "leaf_capacitance")

    width = max(len(row[0]) for row in rows)
    for name, verdict, figure, _ in rows:
        print(f"{name:<{width}}  {verdict:<6}  {figure}")

    # the stock tree's port arrivals beside the trunk's common target, and
    # both trees' register windows; figures only, no bar
    engine = args.engine
    if engine is None:
        run = Path(args.trunk).resolve().parent.parent
        found = [run / step / "report.json" for step in ("refine", "engine") if (run / step / "report.json").exists()]
        engine = found[0] if found else None
    targets = engine_targets(engine) if engine else {}
    print("\narrivals, late view (ps)   stock latest  stock mean  trunk target  trunk latest  trunk mean")
    for entry in trunk["skew"]:
        mode, corner = entry["mode"], entry["corner"]
        stock_latest, stock_mean, _ = arrivals(base, mode, corner)
        trunk_latest, trunk_mean, _ = arrivals(trunk, mode, corner)
        target = f"{targets[corner]:12.1f}" if corner in targets else f"{'not given':>12}"
        print(f"{mode + ' ' + corner:<26} {stock_latest:12.1f}  {stock_mean:10.1f}  {target}  "
              f"{trunk_latest:12.1f}  {trunk_mean:10.1f}")
    print("\nregisters, late view (ps)  stock min  stock mean  stock max  trunk min  trunk mean  trunk max")
    for entry in trunk["skew"]:
        mode, corner = entry["mode"], entry["corner"]
        windows = [arrivals(report, mode, corner)[2] for report in (base, trunk)]
        cells = []
        for window in windows:
            if window["count"]:
                cells.append(f"{window['min_ps']:9.1f}  {window['mean_ps']:10.1f}  {window['max_ps']:9.1f}")
            else:
                cells.append(f"{'none':>9}  {'':>10}  {'':>9}")
        print(f"{mode + ' ' + corner:<26} {cells[0]}  {cells[1]}")

    # a failing step for tests/run_all.sh on each missed bar, printed last so
    # that a crash before it names no step and fails a suite with a listed miss
    missed = [row for row in rows if row[1] != "met"]
    if missed:
        print()
    for row in missed:
        print(f"FAIL  {row[3]}")
    print(f"bars: {len(rows) - len(missed)} passed, {len(missed)} failed")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
