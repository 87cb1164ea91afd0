#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from collections import deque

GATES = {
    "$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_",
    "$_XNOR_", "$_ANDNOT_", "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_",
    "$_OAI3_", "$_AOI4_", "$_OAI4_", "$_MUX4_", "$_MUX8_", "$_MUX16_",
}
PIN_NAMES = {"D": "data", "E": "enable", "C": "clock", "R": "sync reset", "S": "sync set"}
ASYNC_NAMES = {"R": "async reset", "S": "async set", "L": "async reset", "AD": "async data"}


class CannotRun(Exception):
    pass


# asynchronous pins of a gate-level flop, None for any other cell
def flop_pins(kind):
    if re.fullmatch(r"\$_DFFS?R?E?_[NP01]+_", kind):
        if kind.startswith("$_DFFSR"):
            return {"S", "R"}
        if re.fullmatch(r"\$_DFFE?_[NP]+[01][NP]?_", kind):
            return {"R"}
        return set()
    if re.fullmatch(r"\$_ALDFFE?_[NP]+_", kind):
        return {"L", "AD"}
    if re.fullmatch(r"\$_SDFF(C?E)?_[NP01]+_", kind):
        return set()
    return None


def run_yosys(design, root, liberty, work, timeout):
    files = [os.path.join(root, name) for name in design["files"]]
    for name in files + liberty:
        if not os.path.isfile(name):
            raise CannotRun(f"no file {name}")
    netlist = os.path.join(work, "netlist.json")
    options = ["--no-implicit-memories", "--ignore-assertions", "--keep-hierarchy", "--top", design["top"]]
    for name, value in (design.get("defines") or {}).items():
        options += ["-D", f"{name}={value}"]
    for name in design.get("inc") or []:
        options += ["-I", os.path.join(root, name)]
    for name in design.get("macros") or []:
        options += ["--blackboxed-module", name]
    script = [f"read_liberty -ignore_miss_func {name}" for name in liberty]
    script += [
        "read_slang " + " ".join(options + files),
        f"hierarchy -check -top {design['top']}",
        "proc",
        "flatten -scopename",
        "techmap",
        "opt_clean",
        f"write_json {netlist}",
    ]
    with open(os.path.join(work, "script.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    log = os.path.join(work, "yosys.log")
    try:
        result = subprocess.run(
            ["yosys", "-q", "-l", log, "-s", os.path.join(work, "script.ys")],
            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CannotRun("yosys is not installed")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"yosys ran past {timeout} s, see {log}")
    if result.returncode != 0:
        raise CannotRun(f"yosys failed, see {log}: {result.stderr.strip()[-400:]}")
    with open(netlist) as handle:
        return json.load(handle)


# Yosys keeps an unpacked array as one vector, its left element in the high
# bits, with no record of the range. The sources are read for the names so
# declared, to label their bits by element ("single") or not at all ("opaque").
def array_kinds(files):
    kinds = {}
    for name in files:
        with open(name) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for match in re.finditer(r"\b(logic|wire|reg|bit)\b\s*(?:signed\s+|unsigned\s+)?"
                                 r"((?:\[[^\]]*\]\s*)*)([^;]*);", text):
            for item in match.group(3).split(","):
                found = re.match(r"\s*([A-Za-z_]\w*)\s*((?:\[[^\]]*\]\s*)+)", item)
                if not found:
                    continue
                dims = re.findall(r"\[([^\]]*)\]", found.group(2))
                single = not match.group(2).strip() and len(dims) == 1 and ":" not in dims[0]
                kind = "single" if single else "opaque"
                if kinds.get(found.group(1), kind) != kind:
                    kind = "opaque"
                kinds[found.group(1)] = kind
    return kinds


class Netlist:
    def __init__(self, data, top, macros, arrays):
        if top not in data["modules"]:
            raise CannotRun(f"no module {top} in the netlist")
        module = data["modules"][top]
        self.module = module
        self.names = {}
        self.wires = {}
        self.sources = {}
        for name, net in module["netnames"].items():
            bits = net["bits"]
            self.wires[name] = bits
            if net.get("hide_name"):
                continue
            path = net.get("attributes", {}).get("hdlname", name).split(" ")
            scope = ".".join(path[:-1])
            kind = arrays.get(path[-1])
            offset = net.get("offset", 0)
            upto = net.get("upto", 0)
            for index, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                if len(bits) == 1 and offset == 0:
                    element, rank = None, 0
                elif kind == "single":
                    element, rank = len(bits) - 1 - index, 1
                elif kind == "opaque":
                    element, rank = None, 2
                else:
                    element, rank = offset + (len(bits) - 1 - index if upto else index), 0
                if element is not None:
                    label = f"{name}[{element}]"
                elif rank == 2:
                    label = f"{name}{{bit {index}}}"
                else:
                    label = name
                self.names.setdefault(bit, []).append((rank, scope, name, label, element, path[-1]))

        self.sinks = {}
        self.driver = {}
        self.flops = {}
        self.boxes = {}
        blackbox_types = {name for name, mod in data["modules"].items()
                          if name != top and int(mod.get("attributes", {}).get("blackbox", 0) or 0)}
        for name, cell in module["cells"].items():
            kind = cell["type"]
            connections = cell["connections"]
            if kind == "$scopeinfo":
                continue
            if kind in GATES:
                outputs = {"Y"}
            elif flop_pins(kind) is not None:
                outputs = {"Q"}
                self.flops[name] = flop_pins(kind)
            elif kind in blackbox_types or kind in macros:
                if kind not in macros:
                    raise CannotRun(f"cell {name} of type {kind} has no model")
                directions = cell.get("port_directions")
                if not directions or set(directions) != set(connections):
                    raise CannotRun(f"black box {name} ({kind}) has no port directions")
                outputs = {port for port, way in directions.items() if way == "output"}
                if any(way == "inout" for way in directions.values()):
                    raise CannotRun(f"black box {name} ({kind}) has an inout port")
                self.boxes[name] = cell
            else:
                raise CannotRun(f"cell {name} of type {kind} is not a gate, flop or listed macro")
            for port, bits in connections.items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if port in outputs:
                        if bit in self.driver:
                            raise CannotRun(f"net {self.label(bit)} has two drivers")
                        self.driver[bit] = (name, port)
                    else:
                        self.sinks.setdefault(bit, []).append((name, port, index))

    def label(self, bit):
        aliases = self.names.get(bit)
        if not aliases:
            return f"net {bit}"
        return min(aliases, key=lambda alias: (alias[0], alias[2].count("."), len(alias[3])))[3]

    # A flop is named after a variable that its always block assigns, in its
    # own scope, because buffers flattened from the cell library leave the
    # nets that it drives with several names.
    def register(self, cell):
        attributes = self.module["cells"][cell]["attributes"]
        bit = self.module["cells"][cell]["connections"]["Q"][0]
        scope = attributes.get("scopename", "")
        aliases = self.names.get(bit)
        if not aliases:
            return f"net {bit}", None
        targets = self.assigned(attributes.get("src", ""))
        for keep in (lambda alias: alias[1] == scope and alias[5] in targets,
                     lambda alias: alias[1] == scope,
                     lambda alias: alias[1].startswith(scope),
                     lambda alias: True):
            inside = [alias for alias in aliases if keep(alias)]
            if inside:
                break
        _, _, name, _, element, _ = min(inside, key=lambda alias: (alias[0], len(alias[1]), len(alias[3])))
        return name, element

    # names assigned with <= from a source line to the next blank line
    def assigned(self, source):
        found = re.match(r"(.+):(\d+)\.\d+", source.split("|")[0])
        if not found:
            return set()
        if source not in self.sources:
            try:
                with open(found.group(1)) as handle:
                    lines = handle.read().split("\n")
            except OSError:
                lines = []
            block = []
            for line in lines[int(found.group(2)) - 1:]:
                if not line.strip():
                    break
                block.append(line)
            self.sources[source] = set(re.findall(r"([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)*<=", "\n".join(block)))
        return self.sources[source]

    def path(self, bit, before):
        labels = []
        while bit is not None:
            driver = self.driver.get(bit, ("", ""))[0]
            if driver in self.flops:
                name, element = self.register(driver)
                label = name if element is None else f"{name}[{element}]"
            else:
                label = self.label(bit)
            if not label.startswith("net ") and (not labels or labels[-1] != label):
                labels.append(label)
            bit = before[bit]
        return labels[::-1]

    def bit_of(self, name):
        bits = self.wires.get(name)
        if bits is None:
            raise CannotRun(f"no net {name}")
        if len(bits) != 1 or isinstance(bits[0], str):
            raise CannotRun(f"net {name} is not a single bit")
        return bits[0]

    def domain(self, bit, clocks):
        seen = set()
        while not isinstance(bit, str) and bit not in seen:
            seen.add(bit)
            if bit in clocks:
                return clocks[bit]
            if bit not in self.driver:
                return None
            cell, _ = self.driver[bit]
            kind = self.module["cells"][cell]["type"]
            if kind not in ("$_BUF_", "$_NOT_"):
                return None
            bit = self.module["cells"][cell]["connections"]["A"][0]
        return None


def ranges(indices):
    if None in indices:
        return ""
    indices = sorted(indices, reverse=True)
    parts = []
    start = previous = indices[0]
    for index in indices[1:] + [None]:
        if index is not None and index == previous - 1:
            previous = index
            continue
        parts.append(str(start) if start == previous else f"{start}:{previous}")
        if index is not None:
            start = previous = index
    return "[" + ",".join(parts) + "]"


def check(netlist, clocks, resets):
    cells = netlist.module["cells"]
    problems = []

    flop_domain = {}
    for name in netlist.flops:
        clock = cells[name]["connections"]["C"][0]
        domain = netlist.domain(clock, clocks)
        if domain is None:
            problems.append(f"register {netlist.register(name)[0]}"
                            f" has a clock ({netlist.label(clock)}) of no known domain")
        flop_domain[name] = domain
    box_domain = {}
    for name, cell in netlist.boxes.items():
        clock = cell["connections"].get("clk")
        domain = netlist.domain(clock[0], clocks) if clock and len(clock) == 1 else None
        if domain is None:
            problems.append(f"black box {name} has no clk pin of a known domain")
        box_domain[name] = domain
    if problems:
        raise CannotRun("; ".join(problems))

    violations = []
    summary = []
    for port, own in resets:
        start = netlist.bit_of(port)
        before = {start: None}
        queue = deque([start])
        reached = {}
        while queue:
            bit = queue.popleft()
            for cell, pin, index in netlist.sinks.get(bit, []):
                if cell in netlist.boxes:
                    entry = reached.setdefault((cell, pin), {"cells": set(), "pins": set(),
                                                             "bits": set(), "from": bit})
                    entry["cells"].add(cell)
                    entry["bits"].add(index)
                    continue
                if cell in netlist.flops:
                    name, element = netlist.register(cell)
                    entry = reached.setdefault(("", name), {"cells": set(), "pins": set(),
                                                            "bits": set(), "from": bit})
                    entry["cells"].add(cell)
                    entry["pins"].add(pin)
                    entry["bits"].add(element)
                    if pin not in netlist.flops[cell]:
                        continue
                    following = cells[cell]["connections"]["Q"]
                else:
                    following = cells[cell]["connections"]["Y"]
                for output in following:
                    if not isinstance(output, str) and output not in before:
                        before[output] = bit
                        queue.append(output)

        own_count = 0
        for (box, name), entry in sorted(reached.items()):
            if box:
                target = f"{box}.{name}"
                kind = "black-box input"
                domains = {box_domain[box]}
                wide = len(cells[box]["connections"][name]) > 1
            else:
                target = name
                domains = {flop_domain[cell] for cell in entry["cells"]}
                asynchronous = set.union(*(netlist.flops[cell] for cell in entry["cells"]))
                kind = "register " + ", ".join(sorted({
                    ASYNC_NAMES[pin] if pin in asynchronous else PIN_NAMES.get(pin, pin)
                    for pin in entry["pins"]}))
                wide = len(netlist.wires.get(name, [])) > 1
            if domains == {own}:
                own_count += 1
                continue
            other = ",".join(sorted(domain for domain in domains if domain != own))
            if wide:
                target += ranges(entry["bits"])
            violations.append(f"violation {port} -> {target} [{other} {kind}] path: "
                              + " > ".join(netlist.path(entry["from"], before) + [target]))
        summary.append(f"{port} ({own}): {own_count} registers or black-box pins of its own domain reached")
    return violations, summary


def main():
    parser = argparse.ArgumentParser(description="reset-domain crossings of a design's top")
    parser.add_argument("design", help="design file (JSON) of the top")
    parser.add_argument("--root", default=".", help="folder the design's paths start from")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty file of the cells")
    parser.add_argument("--clock", action="append", default=[], metavar="DOMAIN=NET")
    parser.add_argument("--reset", action="append", default=[], metavar="PORT=DOMAIN")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            design = json.load(handle)
        for key in ("top", "files", "reset"):
            if key not in design:
                raise CannotRun(f"{args.design} has no {key}")
        ports = [design["reset"]["port"]] + [entry["port"] for entry in design.get("more_resets") or []]
        resets = [tuple(item.split("=", 1)) for item in args.reset]
        if sorted(port for port, _ in resets) != sorted(ports):
            raise CannotRun(f"the design's reset ports are {', '.join(ports)}, "
                            f"domains were given for {', '.join(port for port, _ in resets) or 'none'}")
        domains = [tuple(item.split("=", 1)) for item in args.clock]
        if len(domains) < 2 or any(len(item) != 2 for item in domains + resets):
            raise CannotRun("give two or more --clock DOMAIN=NET and one --reset PORT=DOMAIN a port")
        if any(domain not in dict(domains) for _, domain in resets):
            raise CannotRun("a reset port's domain has no clock")

        os.makedirs(args.work, exist_ok=True)
        data = run_yosys(design, args.root, args.liberty, args.work, args.timeout)
        netlist = Netlist(data, design["top"], set(design.get("macros") or []),
                          array_kinds([os.path.join(args.root, name) for name in design["files"]]))
        top_ports = netlist.module["ports"]
        for port, _ in resets:
            if top_ports.get(port, {}).get("direction") != "input":
                raise CannotRun(f"reset {port} is not an input port of {design['top']}")
        clocks = {netlist.bit_of(net): domain for domain, net in domains}
        violations, summary = check(netlist, clocks, resets)
    except CannotRun as error:
        print(f"rdc: cannot run: {error}")
        return 2
    except (OSError, ValueError, KeyError) as error:
        print(f"rdc: cannot run: {type(error).__name__}: {error}")
        return 2

    print(f"{design['top']}: {len(netlist.flops)} register bits, {len(netlist.boxes)} black boxes")
    for line in summary:
        print(line)
    for line in violations:
        print(line)
    print(f"{len(violations)} violations")
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
