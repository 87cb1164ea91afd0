#!/usr/bin/env bash
# usage: tests/run_all.sh [SUITE...]
# suites are listed in tests/suites.txt as NAME COMMAND...; a suite named in
# tests/known_misses.txt is run and reported as a known miss when it fails,
# and flagged when it passes so that the list can be corrected
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/test-logs
mkdir -p "$log_dir"

declare -A known
while read -r name reason; do
  [[ -z $name || $name == \#* ]] && continue
  known[$name]=$reason
done <tests/known_misses.txt

passed=0
failed=0
missed=0
failures=()
while read -r name command; do
  [[ -z $name || $name == \#* ]] && continue
  if [[ $# -gt 0 && ! " $* " == *" $name "* ]]; then
    continue
  fi
  start=$(date +%s)
  if bash -c "$command" >"$log_dir/$name.log" 2>&1; then
    outcome=pass
  else
    outcome=fail
  fi
  seconds=$(( $(date +%s) - start ))
  summary=$(grep -E '^([A-Za-z]+: )?[0-9]+ passed, [0-9]+ failed' "$log_dir/$name.log" | tail -1)
  if [[ -n ${known[$name]:-} ]]; then
    if [[ $outcome == fail ]]; then
      missed=$((missed + 1))
      echo "known miss  $name (${seconds}s) ${summary:+[$summary] }${known[$name]}"
    else
      passed=$((passed + 1))
      echo "UNEXPECTED  $name (${seconds}s) passed but is listed in tests/known_misses.txt: take it off the list"
    fi
  elif [[ $outcome == pass ]]; then
    passed=$((passed + 1))
    echo "pass        $name (${seconds}s) $summary"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL        $name (${seconds}s) $summary, log in $log_dir/$name.log"
    tail -20 "$log_dir/$name.log" | sed 's/^/    /'
  fi
done <tests/suites.txt

echo "known misses: $missed"
echo "suites: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
