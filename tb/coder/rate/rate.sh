#!/usr/bin/env bash
# usage: rate.sh [first|drop]; prints the input rate of the coder (LANES=4) in
# the streams that the coder manual's rate rules speak of, by rate_tb.sv beside it
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
version=${1:-first}
if [[ $version == drop ]]; then rtl=$root/rtl/drop/coder; else rtl=$root/rtl/coder; fi
out=$root/build/tb/coder/rate/$version
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module rate_tb --Mdir "$out" -o rate_tb \
  "$root/rtl/mem/fakeram7_256x32.sv" "$root/rtl/coder/fakeram7_128x64.sv" "$rtl/coder_tags.sv" \
  "$root/rtl/coder/coder_buffer.sv" "$root/rtl/coder/coder_pairs.sv" "$rtl/coder.sv" \
  "$root/tb/coder/rate/rate_tb.sv" >"$out/build.log" 2>&1 || { echo "rate: build failed, see $out/build.log"; exit 1; }
while read -r name args; do
  line=$("$out/rate_tb" $args | grep '^words ' || true)
  [[ -n $line ]] || { echo "rate: $name printed no figures"; exit 1; }
  echo "$version $name: $line"
done <<'CASES'
16-word-frames-k3 +k=3 +frames=20 +len=16 +eol=16
200-word-frames-k1 +k=1 +frames=20 +len=200 +eol=16
one-1500-word-frame-k3 +k=3 +frames=1 +len=1500 +eol=16
51-word-frames-k3 +k=3 +frames=20 +len=51 +eol=51
21x51-word-frames-k4 +k=4 +frames=10 +len=1071 +eol=51
16-word-frames-k4 +k=4 +frames=20 +len=16 +eol=16
200-word-frames-k4 +k=4 +frames=20 +len=200 +eol=16 +lasteol=1
200-word-frames-k5 +k=5 +frames=20 +len=200 +eol=16 +lasteol=1
200-word-frames-k6 +k=6 +frames=20 +len=200 +eol=16 +lasteol=1
one-1500-word-frame-k7 +k=7 +frames=1 +len=1500 +eol=64 +lasteol=1
17-word-frames-k0 +k=0 +frames=20 +len=17 +eol=16 +lasteol=1
51-word-frames-k2-eol16 +k=2 +frames=20 +len=51 +eol=16 +lasteol=1
51-word-frames-k3-eol16 +k=3 +frames=20 +len=51 +eol=16 +lasteol=1
17-word-frames-k7 +k=7 +frames=20 +len=17 +eol=16 +lasteol=1
CASES
