#!/usr/bin/env bash
# usage: tests/e2e/run.sh [partitions] [place] [routed], all three by default
# the reduced chip end to end: partitions and their views, placement, then the
# stock baseline and its rerun beside the bundle, the trunk and one refinement
# round, with the measurements, guide checks and bars. E2E_CORES is the whole
# run's share of the machine, split between the steps that run side by side.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cores=${E2E_CORES:-${SUITE_CORES:-$(nproc)}}
machine=${E2E_CORES:-${TEST_CORES:-$(nproc)}}
build=$root/build/chip/reduced
logs=$root/build/e2e
mkdir -p "$logs"
passed=0
failed=0

# one step of a chain; chains run side by side, each step after the one before it
step() {
  local name=$1 start=$SECONDS status message
  shift
  "$@" </dev/null >"$logs/$name.log" 2>&1
  status=$?
  echo "$status $((SECONDS - start))" >"$logs/$name.status.part"
  mv "$logs/$name.status.part" "$logs/$name.status"
  if [[ $status -eq 0 ]]; then
    message="pass  $name ($((SECONDS - start)) s)"
  else
    message="FAIL  $name ($((SECONDS - start)) s), see $logs/$name.log"$'\n'
    message+=$(tail -15 "$logs/$name.log" | sed 's/^/    /')
  fi
  printf '%s\n' "$message"
  return $status
}

forget() {
  local name
  for name in "$@"; do
    rm -f "$logs/$name.status"
  done
}

# a step of another chain, once it has ended
await() {
  local status seconds
  while [[ ! -f $logs/$1.status ]]; do
    sleep 1
  done
  read -r status seconds <"$logs/$1.status" && [[ $status -eq 0 ]]
}

# a step with no status did not run, because one before it in its chain failed
tally() {
  local name status seconds
  for name in "$@"; do
    if [[ ! -f $logs/$name.status ]]; then
      echo "FAIL  $name: not run"
      failed=$((failed + 1))
    elif read -r status seconds <"$logs/$name.status" && [[ $status -eq 0 ]]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done
}

share() {
  local part=$(( ($1 + $2 - 1) / $2 ))
  echo $(( part < 1 ? 1 : part ))
}

partitions() {
  local block names=() each
  each=$(share "$cores" 3)
  for block in tile coder dmux; do
    names+=("partition-$block" "views-$block")
  done
  forget "${names[@]}"

  for block in tile coder dmux; do
    { step "partition-$block" make -C "$root/flow" $block VARIANT=reduced CORES="$each" &&
        step "views-$block" make -j5 -C "$root/flow/views" BLOCK=$block VARIANT=reduced; } &
  done
  wait
  tally "${names[@]}"
}

place() {
  forget place pins
  step place make -C "$root/flow/chip" place ARR=reduced CORES="$cores" &&
    step pins make -C "$root/flow/chip" pin-check ARR=reduced
  tally place pins
}

# The stock runs need no bundle, so they start straight after placement and
# only their measurements wait for it. Each chain spends its first minute on
# one thread (tree, repair, global route), and the constraint check and the
# planted faults end beside it, so detailed routing is given the whole
# machine. A stock run's detailed routing is about 2.4 times the trunk's, and
# the trunk is routed twice in a row, so the three chains get a third each.
routed() {
  local names=(bundle baseline measure-base baseline-rerun measure-rerun trunk check-trunk refine check-refine)
  local each
  each=$(share "$machine" 3)
  forget "${names[@]}"
  rm -f "$build/bars.txt"

  # The stock runs route on 3 threads, because on 4 and 5 the detailed router
  # crashed at its end on this chip (runs/chip-reduced.md).
  { step baseline make -C "$root/flow/chip" baseline ARR=reduced RUN=base CORES=3 &&
      await bundle && step measure-base make -C "$root/flow/trunk" measure-base ARR=reduced BASE=base; } &
  { step baseline-rerun make -C "$root/flow/chip" baseline ARR=reduced RUN=base2 CORES=3 &&
      await bundle && step measure-rerun make -C "$root/flow/trunk" measure-base ARR=reduced BASE=base2; } &

  # a guide miss leaves the run measured and refined
  { step bundle make -C "$root/flow/trunk" bundle ARR=reduced CORES="$each" &&
      step trunk make -C "$root/flow/trunk" trunk ARR=reduced RUN=trunk CORES="$each" && {
      step check-trunk make -C "$root/flow/trunk" check-trunk ARR=reduced RUN=trunk &
      step refine make -C "$root/flow/trunk" refine ARR=reduced RUN=trunk ROUND=1 CORES="$each" &&
        step check-refine make -C "$root/flow/trunk" check-refine ARR=reduced RUN=trunk ROUND=1
      wait
    }; } &
  wait
  tally "${names[@]}"

  # The bars are reported here and judged by their own suite. They are
  # indented, because a missed bar's `FAIL  bar.*` line at the start of a line
  # would count as a failing step of this suite.
  python3 "$root/tests/e2e/compare.py" "$build/base/measure/measure.json" \
    "$build/trunk-r1/measure/measure.json" --rerun "$build/base2/measure/measure.json" \
    >"$build/bars.txt" 2>&1
  sed 's/^/    /' "$build/bars.txt"
}

stages=("$@")
[[ ${#stages[@]} -gt 0 ]] || stages=(partitions place routed)
for stage in "${stages[@]}"; do
  case $stage in
    partitions | place | routed) ;;
    *) echo "e2e: unknown stage $stage"; echo "0 passed, 1 failed"; exit 1 ;;
  esac
done
for stage in "${stages[@]}"; do
  if [[ $stage == routed ]]; then
    echo "$stage on $machine cores"
  else
    echo "$stage on $cores cores"
  fi
  $stage
  [[ $failed -eq 0 || $stage == routed ]] || break
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
