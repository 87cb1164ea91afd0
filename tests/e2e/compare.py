#!/usr/bin/env python3
"""usage: compare.py BASE.json TRUNK.json [--rerun BASE2.json] [--noise-ps N]

Judges a trunk's measurement against the bars and the stock baseline's.
Exit 0 when every bar is met, 1 when one is missed, 2 on unreadable input.
"""
import argparse
import json
import sys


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
    return report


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
    args = parser.parse_args()
    base, trunk = load(args.base), load(args.trunk)
    noise = args.noise_ps
    if args.rerun:
        noise = rerun_noise(base, load(args.rerun))
    if noise is None:
        fail("give --rerun or --noise-ps")

    rows = []

    def bar(name, met, figure):
        rows.append((name, "met" if met else "MISSED", figure))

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
        f"{trunk_cap:.1f} fF vs stock {stock_cap:.1f} fF, {100 * saving:.1f}% less")
    leaf, stock_leaf = trunk["capacitance"]["leaf"]["total_ff"], base["capacitance"]["leaf"]["total_ff"]
    bar("leaf capacitance", leaf <= stock_leaf, f"{leaf:.1f} fF vs stock {stock_leaf:.1f} fF")

    width = max(len(row[0]) for row in rows)
    for name, verdict, figure in rows:
        print(f"{name:<{width}}  {verdict:<6}  {figure}")
    missed = sum(1 for row in rows if row[1] != "met")
    print(f"bars: {len(rows) - missed} passed, {missed} failed")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
