#!/usr/bin/env bash
# usage: redo.sh STAMP INPUT... -- COMMAND...
# runs COMMAND unless STAMP holds the hash of the inputs' content (files,
# folders and VAR=value words) from its last successful run
set -euo pipefail

stamp=$1
shift
inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
  inputs+=("$1")
  shift
done
[[ ${1:-} == -- ]] || { echo "redo.sh: missing -- before the command" >&2; exit 2; }
shift

digest() {
  local item
  for item in "${inputs[@]}"; do
    if [[ -d $item ]]; then
      find "$item" -type f -print0 | sort -z | xargs -0 sha256sum
    elif [[ -f $item ]]; then
      sha256sum "$item"
    elif [[ $item == *=* ]]; then
      echo "$item"
    else
      echo "redo.sh: input $item does not exist" >&2
      return 1
    fi
  done | sha256sum | cut -d' ' -f1
}

want=$(digest)
if [[ -f $stamp && $(cat "$stamp") == "$want" ]]; then
  echo "redo.sh: $stamp is current, skipped"
  exit 0
fi

rm -f "$stamp"
"$@"
mkdir -p "$(dirname "$stamp")"
echo "$want" >"$stamp"
