#!/usr/bin/env bash
# tests/run_all.sh's known misses: a miss written SUITE:STEP,STEP covers a
# failing suite only while every step its log names as failing is listed
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/tests"
cp "$root/tests/run_all.sh" "$work/tests/"
cat >"$work/tests/suites.txt" <<'SUITES'
listed 1 - sh -c 'echo "FAIL  check-trunk (7 s)"; echo "FAIL  check-refine (6 s)"; echo "7 passed, 2 failed"; exit 1'
unlisted 1 - sh -c 'echo "FAIL  check-trunk (7 s)"; echo "FAIL  baseline-rerun: not run"; echo "7 passed, 2 failed"; exit 1'
silent 1 - sh -c 'echo crashed; exit 1'
whole 1 - sh -c 'echo "FAIL  anything"; exit 1'
healed 1 - sh -c 'echo "9 passed, 0 failed"'
SUITES
cat >"$work/tests/known_misses.txt" <<'MISSES'
listed:check-trunk,check-refine the guide checks
unlisted:check-trunk,check-refine the guide checks
silent:check-trunk,check-refine the guide checks
whole any failure
healed:check-trunk the guide check
MISSES
out=$(cd "$work" && TEST_CORES=2 bash tests/run_all.sh 2>&1 || true)
passed=0
failed=0
expect() {
  local name=$1 pattern=$2
  if grep -qE "$pattern" <<<"$out"; then
    echo "pass $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name: no line matches $pattern"
    failed=$((failed + 1))
  fi
}
expect "listed steps are a known miss" '^known miss  listed '
expect "an unlisted failing step fails the suite" '^FAIL +unlisted .*failed steps baseline-rerun, beyond'
expect "a log that names no step fails the suite" '^FAIL +silent .*names no failing step'
expect "a miss without steps covers any failure" '^known miss  whole '
expect "a listed suite that passes is flagged" '^UNEXPECTED  healed '
expect "the run's tally" '^suites: 1 passed, 2 failed'
echo "runner: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
