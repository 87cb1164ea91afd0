#!/usr/bin/env python3
"""Draw planted faults: pick lines from a group's files and an operator for each.

usage: draw.py GROUP COUNT SEED   (appends rows to tests/faults/table.tsv)
"""
import random
import re
import subprocess
import sys
from pathlib import Path

from operators import OPERATORS, applicable

GROUPS = {
    "engine": ("engine/src/*.rs", "cargo test --manifest-path engine/Cargo.toml --release"),
    "tcl": ("tcl/*.tcl", "tests/tcl/run.sh"),
    "constraints": ("flow/chip/*.sdc", "tests/constraints/run.sh"),
}

TABLE = Path(__file__).with_name("table.tsv")


def candidate_lines(pattern):
    files = subprocess.run(["git", "ls-files", pattern], capture_output=True, text=True,
                           check=True).stdout.split()
    for name in sorted(files):
        in_tests = False
        for number, text in enumerate(Path(name).read_text().splitlines(), 1):
            stripped = text.strip()
            if stripped.startswith("#[cfg(test)]"):
                in_tests = True
            if in_tests or not stripped or stripped.startswith(("//", "#", "*")):
                continue
            ops = applicable(text)
            if ops:
                yield name, number, text, ops


def main():
    group, count, seed = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
    pattern, check = GROUPS[group]
    rng = random.Random(seed)
    lines = list(candidate_lines(pattern))
    if len(lines) < count:
        sys.exit(f"draw.py: only {len(lines)} candidate lines in {pattern}")
    existing = TABLE.read_text().splitlines() if TABLE.exists() else ["id\tgroup\tfile\tline\toperator\toriginal\tcheck"]
    next_id = len(existing)
    rows = []
    for name, number, text, ops in rng.sample(lines, count):
        op = rng.choice(ops)
        rows.append(f"F{next_id:02d}\t{group}\t{name}\t{number}\t{op}\t{text.strip()}\t{check}")
        next_id += 1
    TABLE.write_text("\n".join(existing + rows) + "\n")
    print("\n".join(rows))


if __name__ == "__main__":
    main()
