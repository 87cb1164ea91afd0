#!/usr/bin/env bash
# the reduced chip end to end: partitions, views, placement, stock baseline,
# trunk, one refinement round, measurement and the bars
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cores=${E2E_CORES:-4}
build=$root/build/chip/reduced
logs=$root/build/e2e
mkdir -p "$logs"
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$logs/$name.log" 2>&1; then
    echo "pass  $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL  $name ($((SECONDS - start)) s), see $logs/$name.log"
    tail -15 "$logs/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
    echo "$passed passed, $failed failed"
    exit 1
  fi
}

step partitions make -C "$root/flow" -j3 partitions VARIANT=reduced CORES=$cores
for block in tile coder dmux; do
  step views-$block make -C "$root/flow/views" BLOCK=$block VARIANT=reduced
done
step place make -C "$root/flow/chip" place ARR=reduced CORES=$cores
step baseline make -C "$root/flow/chip" baseline ARR=reduced RUN=base CORES=$cores
step bundle make -C "$root/flow/trunk" bundle ARR=reduced CORES=$cores
step measure-base make -C "$root/flow/trunk" measure-base ARR=reduced BASE=base CORES=$cores
step baseline-rerun make -C "$root/flow/chip" baseline ARR=reduced RUN=base2 CORES=$cores
step measure-rerun make -C "$root/flow/trunk" measure-base ARR=reduced BASE=base2 CORES=$cores
step trunk make -C "$root/flow/trunk" trunk ARR=reduced RUN=trunk CORES=$cores
step refine make -C "$root/flow/trunk" refine ARR=reduced RUN=trunk ROUND=1 CORES=$cores

# the bars are reported here and judged by their own suite
python3 "$root/tests/e2e/compare.py" "$build/base/measure/measure.json" \
  "$build/trunk-r1/measure/measure.json" --rerun "$build/base2/measure/measure.json" >"$build/bars.txt" 2>&1
cat "$build/bars.txt"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
