#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/tb/dmux
tests=("+test=smoke +seed=1" "+test=stalls +seed=2" "+test=reset +seed=3"
       "+test=flush +seed=4" "+test=long +seed=5" "+test=workload +seed=6")

passed=0
failed=0
for lanes in ${LANES_LIST:-4 1}; do
  build=$out/lanes$lanes
  mkdir -p "$build"

  # the bench keeps the design's parameters, so each width is built from a copy with its own default
  sed "s/parameter int LANES = 4/parameter int LANES = $lanes/" "$root/rtl/dmux/dmux.sv" >"$build/dmux.sv"
  grep -q "parameter int LANES = $lanes\b" "$build/dmux.sv" || { echo "LANES=$lanes: no LANES default to set"; exit 1; }
  sources=("$root/rtl/mem/fakeram7_256x32.sv" "$root/rtl/dmux/dmux_input.sv" "$build/dmux.sv"
           "$root/tb/dmux/dmux_tb.sv")
  if ! verilator --binary --timing -Wno-fatal -j 4 --top-module dmux_tb \
      --Mdir "$build/obj" -o dmux_tb "${sources[@]}" >"$build/build.log" 2>&1; then
    echo "LANES=$lanes: build failed, see $build/build.log"
    failed=$((failed + ${#tests[@]}))
    continue
  fi
  for plusargs in "${tests[@]}"; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    log=$build/$name.log
    # shellcheck disable=SC2086
    timeout 120 "$build/obj/dmux_tb" $plusargs +period_ns=0.75 >"$log" 2>&1
    # verilator closes with its own report lines, each starting with a dash
    if [[ $(grep -v '^- ' "$log" | tail -n 1) == "BENCH PASS" ]] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
      passed=$((passed + 1))
      echo "pass LANES=$lanes $name: $(grep '^dmux_tb' "$log")"
    else
      failed=$((failed + 1))
      echo "FAIL LANES=$lanes $name, see $log"
      grep -m 5 "ERROR\|%Error" "$log"
    fi
  done
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
