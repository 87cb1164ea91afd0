#!/usr/bin/env python3
"""Extracted against modelled wire R and C of a routed trunk's nets.

usage: rc_ratio.py RC_JSON TREE_JSON SPEF

The model side is the tree's wire per layer times the bundle's per-um figures
at the slow corner, without the leaf factors. Nets under 20 um are left out.
"""
import json
import re
import statistics
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    rc_path, tree_path, spef_path = sys.argv[1:]
    layers = json.load(open(rc_path))["corners"]["slow"]["layers"]
    tree = json.load(open(tree_path))

    model = {}
    for edge in tree["edges"]:
        entry = model.setdefault(edge["net"], [0.0, 0.0, 0.0])
        for layer, um in edge.get("wire", []):
            if layer not in layers:
                sys.exit(f"rc_ratio: layer {layer} of net {edge['net']} is not in {rc_path}")
            figures = layers[layer][0]
            entry[0] += um
            entry[1] += um * figures["r_ohm_per_um"]
            entry[2] += um * figures["c_ff_per_um"]

    text = open(spef_path).read()
    header = text[: text.find("*D_NET")]
    if "*C_UNIT 1 PF" not in header or "*R_UNIT 1 OHM" not in header:
        sys.exit("rc_ratio: the SPEF's units are not pF and ohm")
    names = dict(re.findall(r"^\*(\d+) (\S+)$", header, re.M))
    rows = []
    for match in re.finditer(r"\*D_NET \*(\d+) (\S+)\n(.*?)\*END", text, re.S):
        name = names.get(match.group(1))
        if name not in model or model[name][0] < 20.0:
            continue
        body = match.group(3)
        resistance = 0.0
        for line in body[body.find("*RES"):].splitlines()[1:]:
            fields = line.split()
            if len(fields) == 4:
                resistance += float(fields[3])
        length, r_model, c_model = model[name]
        rows.append((name, length, r_model, resistance, c_model, float(match.group(2)) * 1000.0))
    if not rows:
        sys.exit("rc_ratio: no net of the tree is in the SPEF")

    print(f"{'net':<20} {'um':>7} {'R model':>8} {'R spef':>8} {'ratio':>6} {'C model':>8} {'C spef':>8} {'ratio':>6}")
    for name, length, r_model, r_spef, c_model, c_spef in sorted(rows):
        print(f"{name:<20} {length:7.1f} {r_model:8.0f} {r_spef:8.0f} {r_spef / r_model:6.2f} "
              f"{c_model:8.2f} {c_spef:8.2f} {c_spef / c_model:6.2f}")
    for kind in ("trunk", "leaf"):
        chosen = [row for row in rows if ("leafnet_" in row[0]) == (kind == "leaf")]
        if not chosen:
            continue
        r_ratio = statistics.median(row[3] / row[2] for row in chosen)
        c_ratio = statistics.median(row[5] / row[4] for row in chosen)
        print(f"{kind} nets {len(chosen)}: median R ratio {r_ratio:.3f}, median C ratio {c_ratio:.3f}")


if __name__ == "__main__":
    main()
