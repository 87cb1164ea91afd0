#!/usr/bin/env bash
# usage: run.sh [DESIGN...]; every designs/chip-*.json by default
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/rdc
work=$root/build/rdc
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

pass() { echo "pass  $1"; passed=$((passed + 1)); }
fail() { echo "FAIL  $1: $2"; failed=$((failed + 1)); }

if [[ -z ${FLOW_HOME:-} ]]; then
  fail tools "FLOW_HOME is not set"
  echo "$passed passed, $failed failed"
  exit 1
fi

# the cells that a top may instantiate, typical corner
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for name in INVBUF_RVT_TT_nldm_220122.lib.gz SIMPLE_RVT_TT_nldm_211120.lib.gz \
    AO_RVT_TT_nldm_211120.lib.gz OA_RVT_TT_nldm_211120.lib.gz SEQ_RVT_TT_nldm_220123.lib; do
  libraries+=(--liberty "$lib/asap7sc7p5t_$name")
done

# the core domain is clocked from clk_in, the coder domain from the clock mux
rdc() {
  local design=$1 name=$2
  python3 "$root/tests/rdc/rdc.py" "$design" --root "$root" --work "$work/$name" "${libraries[@]}" \
    --clock core=clk_in --clock coder=u_clkmux.Y \
    --reset rst_core_n=core --reset rst_coder_n=coder >"$work/$name.log" 2>&1
}

# own cases
rdc "$cases/bad.json" case-bad
status=$?
grep -o '^violation [^ ]* -> [^ ]* \[[^]]*\]' "$work/case-bad.log" | LC_ALL=C sort >"$work/case-bad.found"
if [[ $status -eq 1 ]] && diff "$cases/bad.expected" "$work/case-bad.found" >"$work/case-bad.diff"; then
  pass case-bad
else
  fail case-bad "exit $status, violations differ from bad.expected, see $work/case-bad.log and .diff"
fi

rdc "$cases/good.json" case-good
status=$?
if [[ $status -eq 0 ]]; then
  pass case-good
else
  fail case-good "exit $status, see $work/case-good.log"
fi

rdc "$cases/unclocked.json" case-unclocked
status=$?
if [[ $status -eq 2 ]] && grep -q 'register out_bit has a clock (clk_other) of no known domain' "$work/case-unclocked.log"; then
  pass case-unclocked
else
  fail case-unclocked "exit $status, expected the unclocked register to stop the check, see $work/case-unclocked.log"
fi

# chip arrangements
designs=("$@")
[[ ${#designs[@]} -eq 0 ]] && designs=("$root"/designs/chip-*.json)
for design in "${designs[@]}"; do
  name=$(basename "$design" .json)
  if [[ ! -f $design ]]; then
    fail "$name" "no design file $design"
    continue
  fi
  rdc "$design" "$name"
  status=$?
  case $status in
    0) pass "$name" ;;
    1) fail "$name" "$(grep -c '^violation' "$work/$name.log") reset-domain crossings"
       grep '^violation' "$work/$name.log" | sed 's/^/    /' ;;
    *) fail "$name" "the check did not run: $(tail -n 3 "$work/$name.log" | tr '\n' ' ')" ;;
  esac
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
