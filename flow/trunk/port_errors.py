#!/usr/bin/env python3
"""usage: port_errors.py REPORT_JSON MEASURE_JSON

The engine's port arrivals against the measured ones (late view), per mode
and corner, with the spread and mean of the error."""
import json
import sys


def read(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"port_errors.py: cannot read {path}: {error}")


if len(sys.argv) != 3:
    sys.exit(__doc__.strip())
report = read(sys.argv[1])
measure = read(sys.argv[2])
engine = {(s["mode"], s["corner"], p["inst"]): p for s in report["scenarios"] for p in s["ports"]}

print("| scenario | port | engine ps | measured ps | error ps |")
print("|---|---|---|---|---|")
summary = []
for scenario in measure["scenarios"]:
    if scenario["view"] != "late":
        continue
    errors = []
    for port in scenario["ports"]:
        key = (scenario["mode"], scenario["corner"], port["inst"])
        if key not in engine:
            sys.exit(f"port_errors.py: {'/'.join(key)} is not in the engine report")
        modelled = engine[key]["arrival_ps"]
        error = port["arrival_ps"] - modelled
        errors.append(error)
        print(f"| {key[0]}/{key[1]} | {key[2]} | {modelled:.1f} | {port['arrival_ps']:.1f} | {error:+.1f} |")
    if not errors:
        sys.exit(f"port_errors.py: {scenario['mode']}/{scenario['corner']} has no ports")
    summary.append((f"{scenario['mode']}/{scenario['corner']}", max(errors) - min(errors), sum(errors) / len(errors)))

print()
print("| scenario | error spread ps | mean error ps |")
print("|---|---|---|")
for name, spread, mean in summary:
    print(f"| {name} | {spread:.1f} | {mean:+.1f} |")
