#!/usr/bin/env bash
# builds the tile bench for four lanes and one, runs every test on three seeds
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/tb/tile
passed=0
failed=0

for lanes in 4 1; do
  dir=$out/lanes$lanes
  mkdir -p "$dir"
  # the bench instantiates the default tile, so a narrower copy is made for other lane counts
  bench=$root/tb/tile/tile_tb.sv
  if [[ $lanes != 4 ]]; then
    sed "s/^  tile dut /  tile #(.LANES($lanes)) dut /" "$bench" >"$dir/tile_tb.sv"
    bench=$dir/tile_tb.sv
  fi
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 -GLANES="$lanes" --top-module tile_tb \
      --Mdir "$dir/obj" -o tile_tb \
      "$root/rtl/mem/fakeram7_256x32.sv" "$root"/rtl/tile/*.sv "$bench" \
      >"$dir/build.log" 2>&1; then
    echo "LANES=$lanes: build failed, see $dir/build.log"
    failed=$((failed + 1))
    continue
  fi
  for test in frames stalls reset; do
    for seed in 1 2 3; do
      log=$dir/$test-$seed.log
      if timeout 120 "$dir/obj/tile_tb" "+test=$test" "+seed=$seed" >"$log" 2>&1 \
          && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
        passed=$((passed + 1))
        echo "LANES=$lanes $test seed $seed: pass ($(grep -m1 '^accepted' "$log"))"
      else
        failed=$((failed + 1))
        echo "LANES=$lanes $test seed $seed: FAIL"
        grep -m5 'ERROR\|Error\|error' "$log" | sed 's/^/  /'
      fi
    done
  done
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
