import json
import sys


def load(path):
    with open(path) as f:
        return json.load(f)


def stages(measure):
    counts = measure["stage_counts"]
    if not counts:
        return ["no stage counts"]
    return [f"{mode}: partition ports take {values} stages" for mode, values in counts.items() if len(values) != 1]


def violations(measure):
    problems = []
    for corner, kinds in measure["trunk_violations"].items():
        for kind in ["max_transition", "max_capacitance"]:
            entry = kinds[kind]
            if entry["count"]:
                problems.append(f"{corner} {kind}: {entry['count']} on {' '.join(entry['nets'])}")
    return problems


def errors(report, measure):
    problems = []
    bound = measure["bound_ps"]
    modelled = {}
    for scenario in report["scenarios"]:
        for port in scenario["ports"]:
            modelled[(scenario["mode"], scenario["corner"], port["inst"], port["pin"])] = port
    print(f"{'port':<14} {'scenario':<10} {'engine':>8} {'measured':>9} {'error':>7} "
          f"{'slew e':>7} {'slew m':>7}")
    worst = {}
    seen = 0
    for scenario in measure["scenarios"]:
        if scenario["view"] != "late":
            continue
        name = f"{scenario['mode']}/{scenario['corner']}"
        for port in scenario["ports"]:
            key = (scenario["mode"], scenario["corner"], port["inst"], port["pin"])
            if key not in modelled:
                problems.append(f"{port['inst']}/{port['pin']} {name} is not in the engine report")
                continue
            seen += 1
            engine = modelled[key]
            error = port["arrival_ps"] - engine["arrival_ps"]
            worst[name] = max(worst.get(name, 0.0), abs(error))
            print(f"{port['inst'] + '/' + port['pin']:<14} {name:<10} {engine['arrival_ps']:>8.1f} "
                  f"{port['arrival_ps']:>9.1f} {error:>7.1f} {engine['slew_ps']:>7.1f} {port['slew_ps']:>7.1f}")
    if seen != len(modelled):
        problems.append(f"{len(modelled) - seen} engine ports have no measurement")
    for name, value in worst.items():
        print(f"largest model error {name}: {value:.1f} ps ({value / bound:.3f} B)")
    for entry in measure["skew"]:
        engine = next(s["skew_ps"] for s in report["scenarios"]
                      if s["mode"] == entry["mode"] and s["corner"] == entry["corner"])
        print(f"skew {entry['mode']}/{entry['corner']}: measured {entry['skew_ps']:.1f} ps "
              f"({entry['view']} view), engine {engine:.1f} ps, bound {bound:.1f} ps, "
              f"{'within' if entry['within_bound'] else 'outside'}")
    return problems


def guides(report_path, manifest, tree):
    # each edge's length is estimated from pin centres on the gcell grid, so
    # a net may differ from its route by about one gcell per edge
    gcell = min(manifest["gcell"]["dx"], manifest["gcell"]["dy"])
    edges = {}
    for edge in tree["edges"]:
        edges[edge["net"]] = edges.get(edge["net"], 0) + 1
    problems = []
    nets = 0
    with open(report_path) as f:
        for line in f:
            words = line.split()
            if len(words) != 5 or not words[1].isdigit():
                continue
            nets += 1
            net, routed, engine, _, where = words
            if where != "inside":
                problems.append(f"{net} leaves its guides")
            gap = abs(int(routed) - int(engine))
            if gap > max(0.10 * int(engine), gcell * edges.get(net, 1)):
                problems.append(f"{net} is {routed} DBU long, the engine's {engine}")
    if nets == 0:
        problems.append(f"no trunk net in {report_path}")
    return problems


command = sys.argv[1]
if command == "stages":
    problems = stages(load(sys.argv[2]))
elif command == "violations":
    problems = violations(load(sys.argv[2]))
elif command == "guides":
    problems = guides(sys.argv[2], load(sys.argv[3]), load(sys.argv[4]))
elif command == "errors":
    problems = errors(load(sys.argv[2]), load(sys.argv[3]))
else:
    problems = [f"unknown check {command}"]
for problem in problems:
    print(problem)
sys.exit(1 if problems else 0)
