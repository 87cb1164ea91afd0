#!/usr/bin/env bash
# plants each fault of table.tsv in a copy of the checkout and runs its check,
# which must fail; FAULT_JOBS copies run side by side
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
work=$root/build/faults
jobs=${FAULT_JOBS:-3}
rm -rf "$work"
mkdir -p "$work/results"

# A copy holds the checkout's files and a build folder of its own, so that
# checks in several copies can run at once. The builds they read are linked
# from the checkout's build folder.
make_copy() {
  local copy=$1 folder
  mkdir -p "$copy/build"
  git ls-files -z | tar --null -T - -cf - | tar -xf - -C "$copy" || return 1
  for folder in flow views chip; do
    mkdir -p "$root/build/$folder"
    ln -s "$root/build/$folder" "$copy/build/$folder"
  done
}

run_check() {
  local copy=$1 check=$2 log=$3
  (cd "$copy" && CARGO_TARGET_DIR=$work/target bash -c "$check") >"$log" 2>&1
}

# a suite of this run that passed with the same command on this same commit,
# in a checkout with nothing changed, stands for the clean copy
passed_as_suite() {
  local check=$1 record commit recorded command
  [[ -z $(git status --porcelain --ignored 2>/dev/null | grep -v -e '^!! build/\?$' -e '__pycache__/$') ]] || return 1
  commit=$(git rev-parse HEAD 2>/dev/null) || return 1
  for record in build/test-logs/*.pass; do
    [[ -f $record ]] || continue
    IFS=$'\t' read -r recorded command <"$record"
    if [[ $recorded == "$commit" && $command == "$check" ]]; then
      basename "$record" .pass
      return 0
    fi
  done
  return 1
}

# each check must pass on a clean copy first, or a failure would prove nothing
clean_check() {
  local index=$1 check=$2 suite copy=$work/clean-$1
  if suite=$(passed_as_suite "$check"); then
    echo "clean: '$check' passed as suite $suite on this commit" >"$work/results/clean-$index"
    return
  fi
  if make_copy "$copy" && run_check "$copy" "$check" "$work/clean-$index.log"; then
    echo "clean: '$check' passes on a clean copy" >"$work/results/clean-$index"
  else
    echo "FAIL clean: '$check' fails on a clean copy, see $work/clean-$index.log" >"$work/results/clean-$index"
  fi
}

plant_check() {
  local id=$1 file=$2 line=$3 op=$4 original=$5 check=$6 copy=$work/$1
  if ! make_copy "$copy" || ! python3 tests/faults/plant.py "$copy" "$file" "$line" "$op" "$original" \
      >"$work/$id.log" 2>&1; then
    echo "FAIL $id: could not plant ($file:$line): $(tail -1 "$work/$id.log")" >"$work/results/$id"
    return
  fi
  if run_check "$copy" "$check" "$work/$id.log.check"; then
    echo "FAIL $id: NOT caught by '$check' ($op at $file:$line)" >"$work/results/$id"
  else
    echo "$id: caught by '$check' ($op at $file:$line)" >"$work/results/$id"
  fi
  cat "$work/$id.log.check" >>"$work/$id.log"
  rm -f "$work/$id.log.check"
}

throttle() {
  while [[ $(jobs -rp | wc -l) -ge $jobs ]]; do
    wait -n
  done
}

# clean copies, one for each distinct check
declare -A clean_index
checks=()
while IFS=$'\t' read -r id group file line op original check; do
  [[ $id == id || -n ${clean_index[$check]:-} ]] && continue
  clean_index[$check]=${#checks[@]}
  checks+=("$check")
done <tests/faults/table.tsv
for index in "${!checks[@]}"; do
  throttle
  clean_check "$index" "${checks[$index]}" </dev/null &
done
wait

# planted copies, each only where its check passed clean
rows=()
while IFS=$'\t' read -r id group file line op original check; do
  [[ $id == id ]] && continue
  rows+=("$id")
  index=${clean_index[$check]}
  if [[ ! -f $work/results/clean-$index || $(head -c 4 "$work/results/clean-$index") == FAIL ]]; then
    echo "FAIL $id: '$check' fails on a clean copy, so it catches nothing" >"$work/results/$id"
    continue
  fi
  throttle
  plant_check "$id" "$file" "$line" "$op" "$original" "$check" </dev/null &
done <tests/faults/table.tsv
wait

passed=0
failed=0
for index in "${!checks[@]}"; do
  cat "$work/results/clean-$index"
done
for id in "${rows[@]}"; do
  if [[ ! -f $work/results/$id ]]; then
    echo "FAIL $id: no result"
    failed=$((failed + 1))
  elif [[ $(head -c 4 "$work/results/$id") == FAIL ]]; then
    cat "$work/results/$id"
    failed=$((failed + 1))
  else
    cat "$work/results/$id"
    passed=$((passed + 1))
  fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 && $passed -ge 3 ]]
