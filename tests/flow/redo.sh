#!/usr/bin/env bash
# stamps of flow/redo.sh: content decides, the checkout's path does not
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

check() {
  local name=$1 expected=$2 actual=$3
  if [[ $expected == "$actual" ]]; then
    echo "pass $name"
  else
    echo "FAIL $name: expected $expected, got $actual"
    failures=$((failures + 1))
  fi
}

# two checkouts of the same files at different paths
for copy in first second; do
  mkdir -p "$work/$copy/flow" "$work/$copy/inputs/folder"
  cp "$root/flow/redo.sh" "$work/$copy/flow/"
  echo one >"$work/$copy/inputs/file"
  echo two >"$work/$copy/inputs/folder/part"
done

run() {
  local copy=$1
  shift
  (cd "$work/$copy" && flow/redo.sh stamps/step inputs/file "$work/$copy/inputs/folder" \
    "PATH_WORD=$work/$copy/inputs" "$@" -- sh -c 'echo ran >>runs.txt') >/dev/null
  cat "$work/$copy/runs.txt" 2>/dev/null | wc -l
}

check "first run" 1 "$(run first)"
check "unchanged inputs skip" 1 "$(run first)"
cp -a "$work/first/stamps" "$work/second/"
check "same content at another path skips" 0 "$(run second)"
echo changed >"$work/second/inputs/folder/part"
check "changed folder content reruns" 1 "$(run second)"
check "changed word reruns" 2 "$(run second MODE=other)"
rm "$work/second/inputs/file"
if (cd "$work/second" && flow/redo.sh stamps/step inputs/file -- true) 2>/dev/null; then
  check "missing input fails" fail pass
else
  check "missing input fails" fail fail
fi

# the command's failure leaves no stamp
(cd "$work/first" && flow/redo.sh stamps/bad inputs/file -- false) 2>/dev/null || true
check "failed command writes no stamp" absent "$([[ -f $work/first/stamps/bad ]] && echo present || echo absent)"

[[ $failures -eq 0 ]] || { echo "redo: $failures failed"; exit 1; }
echo "redo: all passed"
