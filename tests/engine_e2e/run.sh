#!/usr/bin/env bash
set -uo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
here=$repo/tests/engine_e2e
work=${E2E_WORK:-$repo/build/engine-e2e/mini}
export E2E_WORK=$work
logs=$work/logs

# every run starts from nothing, so no stale result can pass
rm -rf "$work"
mkdir -p "$logs"
passed=0
failed=0

pass() { echo "pass  $1"; passed=$((passed + 1)); }
fail() { echo "FAIL  $1: $2"; failed=$((failed + 1)); }

# name, then the command; passes when the command does
check() {
  local name=$1
  shift
  if "$@" >"$logs/$name.log" 2>&1; then
    pass "$name"
  else
    fail "$name" "see $logs/$name.log: $(tail -n 3 "$logs/$name.log" | tr '\n' ' ')"
  fi
}

openroad_run=(openroad -no_init -no_splash -threads 2 -exit)

for tool in openroad python3 cargo; do
  if ! command -v $tool >/dev/null; then
    fail tools "$tool is not on the path"
  fi
done
if [[ -z ${FLOW_HOME:-} ]]; then
  fail tools "FLOW_HOME is not set"
fi

# the engine, unless one is given
engine=${ENGINE:-$repo/build/engine-e2e/target/release/calamansi-cts}
if [[ -z ${ENGINE:-} ]]; then
  check engine_compile env CARGO_TARGET_DIR="$repo/build/engine-e2e/target" \
    cargo build --release -j 2 --manifest-path "$repo/engine/Cargo.toml"
fi

check mini env MINI_ODB="$work/placed.odb" "${openroad_run[@]}" "$repo/tests/cases/mini/build.tcl"
check export "${openroad_run[@]}" "$here/export.tcl"

# exit 1 is a trunk built with a bar missed, which the steps below still judge
"$engine" build --bundle "$work/bundle" --out "$work/build" >"$logs/build.log" 2>&1
status=$?
if [[ ($status -eq 0 || $status -eq 1) && -s $work/build/report.json && -s $work/build/changes.txt ]]; then
  pass "build (exit $status)"
else
  fail build "exit $status, see $logs/build.log: $(tail -n 3 "$logs/build.log" | tr '\n' ' ')"
fi

check apply "${openroad_run[@]}" "$here/apply.tcl"
check route "${openroad_run[@]}" "$here/route.tcl"
# check_guides holds every net to 10% of its length, which nets of a few
# gcells cannot meet, so its table is judged here with a floor of one gcell
# per edge
"${openroad_run[@]}" "$here/check_guides.tcl" >"$logs/check_guides.log" 2>&1
check guides python3 "$here/compare.py" guides "$work/route/check_guides.txt" \
  "$work/bundle/manifest.json" "$work/build/tree.json"
check extract "${openroad_run[@]}" "$here/extract.tcl"
check measure "${openroad_run[@]}" "$here/measure.tcl"

measure=$work/measure/measure.json
check stage_counts python3 "$here/compare.py" stages "$measure"
check trunk_violations python3 "$here/compare.py" violations "$measure"
# the checks above must fail on a doctored copy of their input
sed '0,/ inside$/s// outside/' "$work/route/check_guides.txt" >"$work/guides_bad.txt" 2>/dev/null
python3 - "$measure" "$work/measure_bad.json" 2>/dev/null <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
for counts in report["stage_counts"].values():
    counts.append(counts[-1] + 1)
json.dump(report, open(sys.argv[2], "w"))
PY
if [[ ! -s $work/guides_bad.txt ]]; then
  fail guides_bad "no guide table to doctor"
elif python3 "$here/compare.py" guides "$work/guides_bad.txt" "$work/bundle/manifest.json" \
    "$work/build/tree.json" >"$logs/guides_bad.log" 2>&1; then
  fail guides_bad "a net outside its guides passed"
elif grep -q "leaves its guides" "$logs/guides_bad.log"; then
  pass guides_bad
else
  fail guides_bad "failed for another reason, see $logs/guides_bad.log"
fi
if [[ ! -s $work/measure_bad.json ]]; then
  fail stages_bad "no measurement to doctor"
elif python3 "$here/compare.py" stages "$work/measure_bad.json" >"$logs/stages_bad.log" 2>&1; then
  fail stages_bad "two stage counts in a mode passed"
elif grep -q "partition ports take" "$logs/stages_bad.log"; then
  pass stages_bad
else
  fail stages_bad "failed for another reason, see $logs/stages_bad.log"
fi

check model_error python3 "$here/compare.py" errors "$work/build/report.json" "$measure"
grep -E "^(largest|skew)" "$logs/model_error.log"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
