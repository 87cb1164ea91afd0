#!/usr/bin/env bash
# the chip's mode SDCs as the timer reads them, on the reduced chip's placement
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/constraints
rm -rf "$work"
mkdir -p "$work"
db=${CHECK_DB:-$root/build/chip/reduced/3_place.odb}
views="$root/build/views/tile-reduced $root/build/views/coder-reduced $root/build/views/dmux-reduced"
period=$(sed -n 's/^export CLOCK_PERIOD_PS ?= //p' "$root/flow/chip/config.mk")
passed=0
failed=0

if [[ ! -f $db ]]; then
  echo "constraints: no placed reduced chip at $db"
  echo "0 passed, 1 failed"
  exit 1
fi

update=0
[[ ${1:-} == --update ]] && update=1

for mode in func half; do
  if CHECK_MODE=$mode CHECK_WORK=$work CHECK_DB=$db CHECK_VIEWS="$views" CHECK_PERIOD=$period \
      openroad -no_init -no_splash -exit "$root/tests/constraints/check.tcl" >"$work/$mode.log" 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep -E '^FAIL|Error' "$work/$mode.log" | head -20
  fi
  grep -E '^(pass|FAIL)' "$work/$mode.log"
  if [[ $update == 1 && -f $work/$mode.sdc ]]; then
    { echo "# written by tests/constraints/run.sh --update from flow/chip/$mode.sdc as the timer read it"
      cat "$work/$mode.sdc"; } >"$root/tests/constraints/$mode.reference.sdc"
  fi
  if [[ -f $work/$mode.sdc ]] && diff <(grep -v '^#' "$work/$mode.sdc") \
      <(grep -v '^#' "$root/tests/constraints/$mode.reference.sdc") >"$work/$mode.diff"; then
    echo "pass  $mode: constraint set equals tests/constraints/$mode.reference.sdc"
    passed=$((passed + 1))
  else
    echo "FAIL  $mode: constraint set differs from the reference, see $work/$mode.diff"
    head -20 "$work/$mode.diff"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
