#!/usr/bin/env bash
# the reduced chip end to end: partitions, views, placement, stock baseline and
# its rerun, trunk, one refinement round, measurement and the bars
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cores=${E2E_CORES:-5}
build=$root/build/chip/reduced
logs=$root/build/e2e
mkdir -p "$logs"
passed=0
failed=0

report() {
  local name=$1 status=$2 seconds=$3
  if [[ $status -eq 0 ]]; then
    echo "pass  $name ($seconds s)"
    passed=$((passed + 1))
  else
    echo "FAIL  $name ($seconds s), see $logs/$name.log"
    tail -15 "$logs/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

step() {
  local name=$1 start=$SECONDS
  shift
  "$@" >"$logs/$name.log" 2>&1
  report "$name" $? $((SECONDS - start))
  [[ $failed -eq 0 ]] || { echo "$passed passed, $failed failed"; exit 1; }
}

# steps that run side by side, each given as NAME::COMMAND
together() {
  local start=$SECONDS names=() pids=() item
  for item in "$@"; do
    names+=("${item%%::*}")
    bash -c "${item#*::}" >"$logs/${item%%::*}.log" 2>&1 &
    pids+=($!)
  done
  local index
  for index in "${!pids[@]}"; do
    wait "${pids[$index]}"
    report "${names[$index]}" $? $((SECONDS - start))
  done
  [[ $failed -eq 0 ]] || { echo "$passed passed, $failed failed"; exit 1; }
}

together \
  "partition-tile::make -C $root/flow tile VARIANT=reduced CORES=$cores" \
  "partition-coder::make -C $root/flow coder VARIANT=reduced CORES=$cores" \
  "partition-dmux::make -C $root/flow dmux VARIANT=reduced CORES=$cores"
together \
  "views-tile::make -C $root/flow/views BLOCK=tile VARIANT=reduced" \
  "views-coder::make -C $root/flow/views BLOCK=coder VARIANT=reduced" \
  "views-dmux::make -C $root/flow/views BLOCK=dmux VARIANT=reduced"
step place make -C "$root/flow/chip" place ARR=reduced CORES=$((3 * cores))
step bundle make -C "$root/flow/trunk" bundle ARR=reduced
together \
  "baseline::make -C $root/flow/chip baseline ARR=reduced RUN=base CORES=$cores" \
  "baseline-rerun::make -C $root/flow/chip baseline ARR=reduced RUN=base2 CORES=$cores" \
  "trunk::make -C $root/flow/trunk trunk ARR=reduced RUN=trunk CORES=$cores"
together \
  "measure-base::make -C $root/flow/trunk measure-base ARR=reduced BASE=base" \
  "measure-rerun::make -C $root/flow/trunk measure-base ARR=reduced BASE=base2" \
  "refine::make -C $root/flow/trunk refine ARR=reduced RUN=trunk ROUND=1 CORES=$cores"

# guide checks, reported after the figures so that a miss leaves them measured
for name in check-trunk check-refine; do
  start=$SECONDS
  make -C "$root/flow/trunk" $name ARR=reduced RUN=trunk ROUND=1 >"$logs/$name.log" 2>&1
  report "$name" $? $((SECONDS - start))
done

# the bars are reported here and judged by their own suite
python3 "$root/tests/e2e/compare.py" "$build/base/measure/measure.json" \
  "$build/trunk-r1/measure/measure.json" --rerun "$build/base2/measure/measure.json" \
  >"$build/bars.txt" 2>&1
cat "$build/bars.txt"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
