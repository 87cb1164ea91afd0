#!/usr/bin/env bash
# builds and runs the coder bench at LANES=4 and LANES=1, for the first version and the netlist drop
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)

# one-word frames that a stalled output takes, at LANES=4 and LANES=1; the drop's
# are four frame ends and eight input events more
declare -A stalled=([first,4]=17 [first,1]=17 [drop,4]=27 [drop,1]=29)

passed=0
failed=0
for version in ${VERSIONS:-first drop}; do
  out=$root/build/tb/coder/$version
  mkdir -p "$out"
  if [[ $version == drop ]]; then rtl=$root/rtl/drop/coder; else rtl=$root/rtl/coder; fi
  sources=(
    "$root/rtl/mem/fakeram7_256x32.sv"
    "$root/rtl/coder/fakeram7_128x64.sv"
    "$rtl/coder_tags.sv"
    "$root/rtl/coder/coder_buffer.sv"
    "$root/rtl/coder/coder_pairs.sv"
    "$rtl/coder.sv"
    "$root/tb/coder/coder_tb.sv"
  )

  for lanes in ${LANES_LIST:-4 1}; do
    dir=$out/lanes$lanes
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
        --top-module coder_tb -DCODER_LANES="$lanes" --Mdir "$dir" -o coder_tb \
        "${sources[@]}" >"$out/build_lanes$lanes.log" 2>&1; then
      echo "$version LANES=$lanes: build failed, see $out/build_lanes$lanes.log"
      failed=$((failed + 1))
      continue
    fi
    "$dir/coder_tb" +seed="${SEED:-1}" +stalled="${stalled[$version,$lanes]}" "$@" >"$out/run_lanes$lanes.log" 2>&1
    grep -E '^(PASS|FAIL|ERROR)' "$out/run_lanes$lanes.log" | head -40 | sed "s/^/$version LANES=$lanes: /"
    summary=$(grep -E '^SUMMARY [0-9]+ passed, [0-9]+ failed$' "$out/run_lanes$lanes.log" | tail -1)
    verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$out/run_lanes$lanes.log" | tail -1)
    if [[ -z $summary || -z $verdict ]]; then
      echo "$version LANES=$lanes: no summary, see $out/run_lanes$lanes.log"
      failed=$((failed + 1))
      continue
    fi
    read -r _ p _ f _ <<<"$summary"
    passed=$((passed + p))
    failed=$((failed + f))
  done
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 && $passed -gt 0 ]]
