#!/usr/bin/env bash
# plants each fault of table.tsv in a copy of the checkout and runs its check,
# which must fail
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
work=$root/build/faults
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0

# each check must pass on a clean copy first, or a failure would prove nothing
declare -A clean
clean_copy=$work/clean
mkdir -p "$clean_copy"
git ls-files -z | tar --null -T - -cf - | tar -xf - -C "$clean_copy"
ln -s "$root/build" "$clean_copy/build"
while IFS=$'\t' read -r id group file line op original check; do
  [[ $id == id || -n ${clean[$check]:-} ]] && continue
  if (cd "$clean_copy" && CARGO_TARGET_DIR=$work/target bash -c "$check") >"$work/clean-$group.log" 2>&1; then
    clean[$check]=pass
  else
    clean[$check]=fail
    echo "clean copy fails '$check', see $work/clean-$group.log"
  fi
done <tests/faults/table.tsv

while IFS=$'\t' read -r id group file line op original check; do
  [[ $id == id ]] && continue
  if [[ ${clean[$check]} != pass ]]; then
    echo "$id: '$check' fails on a clean copy, so it catches nothing"
    failed=$((failed + 1))
    continue
  fi
  copy=$work/$id
  mkdir -p "$copy"
  git ls-files -z | tar --null -T - -cf - | tar -xf - -C "$copy"
  ln -s "$root/build" "$copy/build"
  if ! python3 tests/faults/plant.py "$copy" "$file" "$line" "$op" "$original"; then
    echo "$id: could not plant ($file:$line)"
    failed=$((failed + 1))
    continue
  fi
  if (cd "$copy" && CARGO_TARGET_DIR=$work/target bash -c "$check") >"$work/$id.log" 2>&1; then
    echo "$id: NOT caught by '$check' ($op at $file:$line)"
    failed=$((failed + 1))
  else
    echo "$id: caught by '$check' ($op at $file:$line)"
    passed=$((passed + 1))
  fi
done <tests/faults/table.tsv

echo "$passed passed, $failed failed"
[[ $failed -eq 0 && $passed -ge 3 ]]
