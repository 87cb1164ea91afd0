#!/usr/bin/env python3
"""Prints the name of the run, of a trunk and its refinement round, that
meets more bars against the stock tree; the smaller largest skew breaks a tie,
and the trunk wins a full tie.

usage: better.py BASE_MEASURE RERUN_MEASURE RUN_DIR...
"""
import json
import re
import subprocess
import sys
from pathlib import Path


def judge(base, rerun, run):
    measure = Path(run) / "measure" / "measure.json"
    if not measure.is_file():
        sys.exit(f"better: {measure} is missing")
    compare = Path(__file__).with_name("compare.py")
    result = subprocess.run([sys.executable, str(compare), base, str(measure), "--rerun", rerun],
                            capture_output=True, text=True)
    found = re.search(r"^bars: (\d+) passed, (\d+) failed$", result.stdout, re.M)
    if result.returncode not in (0, 1) or not found:
        sys.exit(f"better: compare.py gave no verdict on {run}\n{result.stdout}{result.stderr}")
    skew = max(entry["skew_ps"] for entry in json.load(open(measure))["skew"])
    return int(found.group(1)), skew


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    base, rerun, runs = sys.argv[1], sys.argv[2], sys.argv[3:]
    scored = []
    for order, run in enumerate(runs):
        passed, skew = judge(base, rerun, run)
        print(f"better: {Path(run).name} meets {passed} bars, largest skew {skew:.1f} ps", file=sys.stderr)
        scored.append((-passed, skew, order, Path(run).name))
    print(min(scored)[3])


if __name__ == "__main__":
    main()
