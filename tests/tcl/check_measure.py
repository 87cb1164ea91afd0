import json
import sys

report = json.load(open(sys.argv[1]))
problems = []
for key in ["format", "design", "odb", "bound_ps", "scenarios", "mixed", "skew", "stage_counts",
            "trunk_violations", "capacitance", "timing", "drc", "register_arrivals"]:
    if key not in report:
        problems.append(f"no {key}")
if len(report["scenarios"]) != 8:
    problems.append(f"{len(report['scenarios'])} scenarios, expected 2 modes x 2 corners x 2 views")
for scenario in report["scenarios"]:
    if len(scenario["ports"]) != 4:
        problems.append(f"{scenario['mode']}/{scenario['corner']}/{scenario['view']} has {len(scenario['ports'])} ports")
    for port in scenario["ports"]:
        for key in ["clock_arrival_ps", "slew_ps", "latency_ps", "arrival_ps", "stages"]:
            if key not in port:
                problems.append(f"port {port['inst']} has no {key}")
        if abs(port["arrival_ps"] - port["clock_arrival_ps"] - port["latency_ps"]) > 0.01:
            problems.append(f"port {port['inst']} arrival is not clock plus latency")
# the divider and mux add three stages to the coders in half
if report["stage_counts"] != {"func": [1, 2], "half": [1, 4]}:
    problems.append(f"stage counts {report['stage_counts']}")
if report["capacitance"]["trunk"]["nets"] != 8:
    problems.append(f"{report['capacitance']['trunk']['nets']} trunk nets, expected 8")
if report["drc"]["count"] != 0:
    problems.append(f"DRC {report['drc']}")
# every register's arrival, matching the window of its scenario
arrivals = {(r["mode"], r["corner"], r["view"]): r["registers"] for r in report.get("register_arrivals", [])}
for scenario in report["scenarios"]:
    key = (scenario["mode"], scenario["corner"], scenario["view"])
    window = scenario["registers"]
    pins = [r["arrival_ps"] for r in arrivals.get(key, [])]
    if len(pins) != window["count"]:
        problems.append(f"{'/'.join(key)} lists {len(pins)} register arrivals, its window counts {window['count']}")
    elif pins:
        mean = sum(pins) / len(pins)
        for name, value in [("min_ps", min(pins)), ("mean_ps", mean), ("max_ps", max(pins))]:
            if abs(value - window[name]) > 0.01:
                problems.append(f"{'/'.join(key)} register {name} {window[name]} against {value:.3f} from the arrivals")
if problems:
    print("\n".join(problems))
    sys.exit(1)
print("measure.json complete: " + ", ".join(f"{s['mode']}/{s['corner']} {s['skew_ps']:.1f} ps" for s in report["skew"]))
