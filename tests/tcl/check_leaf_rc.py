import json
import os
import sys

bundle = sys.argv[1]
expected = [float(x) for x in sys.argv[2:4]] if len(sys.argv) > 2 else None
problems = []

rc = json.load(open(os.path.join(bundle, "rc.json")))
corners = rc.get("corners", {})
for corner in ["slow", "fast"]:
    if corner not in corners:
        problems.append(f"rc.json has no corner {corner}")
for name, corner in corners.items():
    leaf = corner.get("leaf")
    if expected is None:
        if leaf is not None:
            problems.append(f"rc.json corner {name} has leaf factors {leaf} that were not asked for")
        continue
    if leaf is None:
        problems.append(f"rc.json corner {name} has no leaf factors")
        continue
    if sorted(leaf) != ["c_scale", "r_scale"]:
        problems.append(f"rc.json corner {name} leaf keys {sorted(leaf)}")
        continue
    given = [leaf["r_scale"], leaf["c_scale"]]
    if any(abs(a - b) > 1e-9 for a, b in zip(given, expected)):
        problems.append(f"rc.json corner {name} leaf factors {given}, expected {expected}")

for problem in problems:
    print(problem)
sys.exit(1 if problems else 0)
