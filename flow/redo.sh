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

# A stamp holds content only: files by their bytes, folders by their files'
# paths inside them and bytes, and words with the checkout's own path taken
# out, so that a checkout at another path finds its stages current.
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
digest() {
  local item index=0
  for item in "${inputs[@]}"; do
    index=$((index + 1))
    if [[ -d $item ]]; then
      echo "$index folder"
      (cd "$item" && find . -type f -print0 | sort -z | xargs -0 -r sha256sum)
    elif [[ -f $item ]]; then
      echo "$index file $(sha256sum <"$item" | cut -d' ' -f1)"
    elif [[ $item == *=* ]]; then
      echo "$index word ${item//$root/@}"
    else
      echo "redo.sh: input $item does not exist" >&2
      return 1
    fi
  done | sha256sum | cut -d' ' -f1
}

# stamps of the earlier format, which hashed absolute paths, are upgraded in
# place when they still match
legacy_digest() {
  local item
  for item in "${inputs[@]}"; do
    if [[ -d $item ]]; then
      find "$item" -type f -print0 | sort -z | xargs -0 sha256sum
    elif [[ -f $item ]]; then
      sha256sum "$item"
    else
      echo "$item"
    fi
  done | sha256sum | cut -d' ' -f1
}

want=$(digest)
if [[ -f $stamp ]]; then
  held=$(cat "$stamp")
  if [[ $held == "$want" ]]; then
    echo "redo.sh: $stamp is current, skipped"
    exit 0
  fi
  if [[ $held == "$(legacy_digest)" ]]; then
    echo "$want" >"$stamp"
    echo "redo.sh: $stamp is current (earlier format, upgraded), skipped"
    exit 0
  fi
fi

rm -f "$stamp"
"$@"
mkdir -p "$(dirname "$stamp")"
echo "$want" >"$stamp"
