#!/usr/bin/env bash
# usage: run.sh [ARRANGEMENT...]; default reduced, chain and fork, the small ones for CI, and
# drop for the first arrangement with the netlist drop's partitions
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/tb/chip
seeds=${SEEDS:-1 2}
passed=0
failed=0

parameters() {
  case $1 in
    first)   echo "-GTILES=4 -GCODERS=2 -GLANES=4" ;;
    drop)    echo "-GTILES=4 -GCODERS=2 -GLANES=4" ;;
    second)  echo "-GTILES=3 -GCODERS=4 -GLANES=4" ;;
    reduced) echo "-GTILES=2 -GCODERS=2 -GLANES=1" ;;
    chain)   echo "-GTILES=4 -GCODERS=2 -GLANES=1" ;;
    fork)    echo "-GTILES=3 -GCODERS=4 -GLANES=1" ;;
    *)       return 1 ;;
  esac
}

# partition sources, with the netlist drop's files in place of the first ones of their names
sources() {
  local file drop
  for file in "$root"/rtl/tile/*.sv "$root"/rtl/coder/*.sv "$root"/rtl/dmux/*.sv; do
    drop=$root/rtl/drop/${file#"$root"/rtl/}
    if [[ $1 == drop && -f $drop ]]; then echo "$drop"; else echo "$file"; fi
  done
}

for arrangement in "${@:-reduced chain fork}"; do
  for name in $arrangement; do
    if ! params=$(parameters "$name"); then
      echo "$name: unknown arrangement"
      failed=$((failed + 1))
      continue
    fi
    dir=$out/$name
    mkdir -p "$dir"
    # shellcheck disable=SC2086
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 $params +define+CHIP_INTERNAL_CHECKS \
        +define+CHIP_ARRANGEMENT -I"$root/tb/chip" \
        --top-module chip_tb --Mdir "$dir/obj" -o chip_tb \
        "$root/tb/chip/cells.sv" "$root/rtl/mem/fakeram7_256x32.sv" \
        $(sources "$name") \
        "$root/rtl/chip/chip_stage.sv" "$root/rtl/chip/chip.sv" "$root/tb/chip/chip_tb.sv" \
        >"$dir/build.log" 2>&1; then
      echo "$name: build failed, see $dir/build.log"
      failed=$((failed + 1))
      continue
    fi
    for test in frames stalls core_reset coder_reset core_reset_cut idle_chain backlog backlog_reset; do
      for mode in func half; do
        for seed in $seeds; do
          log=$dir/$test-$mode-$seed.log
          if timeout 300 "$dir/obj/chip_tb" "+test=$test" "+mode=$mode" "+seed=$seed" >"$log" 2>&1 \
              && [[ $(grep -v '^- ' "$log" | tail -1) == "BENCH PASS" ]] && ! grep -q "^ERROR\|^FAIL\|%Error" "$log"; then
            passed=$((passed + 1))
            echo "$name $test $mode seed $seed: $(grep "^PASS" "$log")"
          else
            failed=$((failed + 1))
            echo "$name $test $mode seed $seed: FAIL"
            grep -m5 "ERROR\|%Error\|FAIL" "$log" | sed 's/^/  /'
          fi
        done
      done
    done
  done
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
