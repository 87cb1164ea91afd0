#!/usr/bin/env bash
# compare.py names each missed bar as a failing step, bars.sh carries it into
# the suite's log, and a known miss listed for one bar covers no other
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/bars
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

expect() {
  local name=$1 actual=$2 wanted=$3
  if [[ $actual == "$wanted" ]]; then
    echo "pass $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name: got '$actual', expected '$wanted'"
    failed=$((failed + 1))
  fi
}

# compare.py's status and the failing steps it names, sorted
steps() {
  local status=0
  python3 "$root/tests/e2e/compare.py" "$cases/base.json" "$cases/$1.json" \
    --rerun "$cases/base.json" >"$work/$1.log" 2>&1 || status=$?
  echo $status $(grep -oE '^FAIL  [A-Za-z0-9_.-]+$' "$work/$1.log" | awk '{print $2}' | sort)
}

expect "every bar met names no step" "$(steps met)" "0"
expect "the hold bar alone" "$(steps hold)" "1 bar.hold_wns.func.fast"
expect "a second missed bar names its own step" "$(steps hold_skew)" \
  "1 bar.hold_wns.func.fast bar.skew.half.slow"
expect "an unreadable trunk names no step" "$(steps missing)" "2"
steps every >/dev/null
named=$(grep -oE '^FAIL  [A-Za-z0-9_.-]+$' "$work/every.log" | awk '{print $2}' | sort -u || true)
expect "each missed bar names a step of its own" \
  "$(grep -c '  MISSED  ' "$work/every.log") $(wc -l <<<"$named")" "29 29"

# the reduced chip's row lists bars by the names compare.py gives them
row=$(grep -E '^reduced-bars[: ]' "$root/tests/known_misses.txt" || true)
listed=
if [[ $row == reduced-bars:* ]]; then
  listed=$(cut -d' ' -f1 <<<"${row#reduced-bars:}" | tr , '\n')
fi
unknown=$(grep -vxF -f <(echo "$named") <<<"$listed" || true)
expect "the reduced chip's known miss names its bars" "$([[ -n $listed ]] && echo "${unknown:-known}")" "known"

# tests/run_all.sh on a copy, with the suite's own line from tests/suites.txt
verdict() {
  local copy=$work/copy-$1 reduced run
  reduced=$copy/build/chip/reduced
  mkdir -p "$copy/tests/e2e"
  cp "$root/tests/run_all.sh" "$copy/tests/"
  cp "$root/tests/e2e/bars.sh" "$root/tests/e2e/compare.py" "$copy/tests/e2e/"
  grep '^reduced-bars ' "$root/tests/suites.txt" >"$copy/tests/suites.txt"
  echo "reduced-bars:bar.hold_wns.func.fast hold WNS at func FF" >"$copy/tests/known_misses.txt"
  for run in base base2; do
    mkdir -p "$reduced/$run/measure"
    cp "$cases/base.json" "$reduced/$run/measure/measure.json"
  done
  mkdir -p "$reduced/trunk-r1/measure"
  [[ ! -f $cases/$1.json ]] || cp "$cases/$1.json" "$reduced/trunk-r1/measure/measure.json"
  (cd "$copy" && TEST_CORES=1 bash tests/run_all.sh reduced-bars 2>&1 || true) >"$work/run-$1.log"
  sed -nE 's/^(pass|known miss|UNEXPECTED|FAIL) +reduced-bars .*/\1/p' "$work/run-$1.log"
}

expect "the listed bar alone is a known miss" "$(verdict hold)" "known miss"
expect "a second missed bar fails the suite" "$(verdict hold_skew)" "FAIL"
expect "the failure names the second bar" \
  "$(grep -c 'failed steps bar.skew.half.slow, beyond' "$work/run-hold_skew.log")" "1"
expect "a crash fails the suite" "$(verdict missing)" "FAIL"
expect "a listed suite that meets every bar is flagged" "$(verdict met)" "UNEXPECTED"

echo "steps: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
