#!/usr/bin/env bash
# the specification's bars on the reduced chip, from the end-to-end run's reports
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/chip/reduced
python3 "$root/tests/e2e/compare.py" "$build/base/measure/measure.json" \
  "$build/trunk-r1/measure/measure.json" --rerun "$build/base2/measure/measure.json"
