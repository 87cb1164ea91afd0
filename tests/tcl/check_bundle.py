import json
import os
import sys

bundle = sys.argv[1]
problems = []


def need(path):
    full = os.path.join(bundle, path)
    if not os.path.isfile(full):
        problems.append(f"missing {path}")
    return full


manifest = json.load(open(need("manifest.json")))
keys = ["format", "design", "dbu_per_um", "period_ps", "skew_bound_ps", "root", "corners",
        "typical", "modes", "gcell", "layers", "buffers", "site", "prefix", "dont_touch_nets", "files"]
for key in keys:
    if key not in manifest:
        problems.append(f"manifest has no {key}")
if manifest.get("format") != "calamansi-bundle 1":
    problems.append("manifest format")
if abs(manifest["skew_bound_ps"] - 0.03 * manifest["period_ps"]) > 1e-6:
    problems.append("bound is not 3% of the period")
roles = sorted(corner["role"] for corner in manifest["corners"])
if roles != ["fast", "slow"]:
    problems.append(f"corner roles {roles}")
for corner in manifest["corners"]:
    for key in ["name", "derate_early", "derate_late", "max_transition_ps", "max_capacitance_ff"]:
        if key not in corner:
            problems.append(f"corner {corner.get('name')} has no {key}")
for key in ["x0", "y0", "dx", "dy", "nx", "ny"]:
    if key not in manifest["gcell"]:
        problems.append(f"gcell has no {key}")
if manifest["dont_touch_nets"] != ["hold_in"]:
    problems.append(f"dont-touch nets {manifest['dont_touch_nets']}")
files = manifest["files"]
for key in ["def", "tech_lef", "latency", "clock_network", "rc"]:
    need(files[key])
for path in files["lefs"]:
    need(path)
for corner in ["slow", "fast", "typical"]:
    if not files["liberty"].get(corner):
        problems.append(f"no Liberty for {corner}")
    for path in files["liberty"].get(corner, []):
        with open(need(path), "rb") as handle:
            if handle.read(2) == b"\x1f\x8b":
                problems.append(f"{path} is compressed")
for mode in manifest["modes"]:
    need(mode["sdc"])

network = json.load(open(need(files["clock_network"])))
if network.get("format") != "calamansi-clocks 1":
    problems.append("clock network format")
kinds = {}
for sink in network["sinks"]:
    kinds.setdefault(sink["kind"], []).append(sink)
if len(kinds.get("partition", [])) != 4:
    problems.append(f"{len(kinds.get('partition', []))} partition sinks, expected 4")
mux = {cell["inst"]: cell for cell in network["cells"]}.get("u_clkmux")
if not mux or mux["arcs"].get("func") != [["A1", "Y"]] or mux["arcs"].get("half") != [["B1", "Y"]]:
    problems.append(f"clock mux arcs {mux and mux['arcs']}")
generated = network["modes"]["half"]["generated"]
if len(generated) != 1 or generated[0]["pin"] != "u_div_buf/Y" or generated[0]["divide_by"] != 2:
    problems.append(f"generated clocks {generated}")
if network["modes"]["func"]["generated"]:
    problems.append("func has a generated clock")

latency = json.load(open(need(files["latency"])))
if "fakeram7_256x32" not in latency.get("masters", {}):
    problems.append("latency has no fakeram7_256x32")

rc = json.load(open(need(files["rc"])))
for corner in ["slow", "fast"]:
    layers = rc["corners"][corner]["layers"]
    for layer in manifest["layers"]["trunk"]:
        if len(layers.get(layer, [])) < 2:
            problems.append(f"rc {corner} {layer} has {len(layers.get(layer, []))} widths")

if problems:
    print("\n".join(problems))
    sys.exit(1)
print(f"bundle complete: {len(network['sinks'])} sinks, {len(network['nets'])} nets, "
      f"{sum(len(v) for v in files['liberty'].values())} Liberty files")
