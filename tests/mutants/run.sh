#!/usr/bin/env bash
# usage: run.sh; proves that the three survivors of signoff's mutant draw in the
# dmux's inputs 2 and 3 change nothing while the input is tied idle, as the
# first chip ties it
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/mutants
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

if ! command -v yosys >/dev/null; then
  echo "FAIL  tools: yosys is not installed"
  echo "0 passed, 1 failed"
  exit 1
fi

# a copy of dmux_input under another name, with one line changed
mutate() {
  local name=$1 old=$2 new=$3
  sed -e "s/^module dmux_input /module dmux_input_$name /" "$root/rtl/dmux/dmux_input.sv" \
    | perl -0pe 's/  always_ff \@\(posedge clk\)\n    assert [^\n]*\n//g' >"$work/$name.sv"
  if [[ -n $old ]]; then
    if [[ $(grep -cF -- "$old" "$work/$name.sv") -ne 1 ]]; then
      echo "FAIL  $name: the line to change is not in rtl/dmux/dmux_input.sv"
      return 1
    fi
    OLD=$old NEW=$new perl -0pi -e 's/\Q$ENV{OLD}\E/$ENV{NEW}/' "$work/$name.sv"
  fi
}

# the unchanged copy beside a mutant; VALID is the input's s_valid, tied low by the chip
miter() {
  local name=$1 mutant=$2 valid=$3
  cat >"$work/miter_$name.sv" <<VERILOG
module miter (input logic clk, input logic rst_n, input logic port_rst_n, input logic free_valid,
              input logic [31:0] s_data, input logic s_first, input logic s_last,
              input logic want_pop, output logic differ);
  logic        a_ready, a_valid, a_end, a_flushing, a_committed;
  logic        b_ready, b_valid, b_end, b_flushing, b_committed;
  logic [31:0] a_data, b_data;

  // the dmux pops only a valid head
  dmux_input_same #(.DEPTH(8)) a (
    .clk, .rst_n, .port_rst_n, .s_valid($valid), .s_ready(a_ready), .s_data, .s_first, .s_last,
    .s_flush(1'b0), .pop(want_pop && a_valid), .head_valid(a_valid), .head_data(a_data),
    .head_end(a_end), .flushing(a_flushing), .committed(a_committed));
  dmux_input_$mutant #(.DEPTH(8)) b (
    .clk, .rst_n, .port_rst_n, .s_valid($valid), .s_ready(b_ready), .s_data, .s_first, .s_last,
    .s_flush(1'b0), .pop(want_pop && b_valid), .head_valid(b_valid), .head_data(b_data),
    .head_end(b_end), .flushing(b_flushing), .committed(b_committed));

  assign differ = {a_ready, a_valid, a_end, a_flushing, a_committed}
                  != {b_ready, b_valid, b_end, b_flushing, b_committed} || (a_valid && a_data != b_data);
endmodule
VERILOG
}

# every port of the input is compared, s_ready too, from a start of zeros
prove() {
  yosys -p "read_verilog -sv $work/same.sv $work/$1.sv $work/miter_$2.sv; prep -top miter; flatten;
            memory_map; opt; async2sync; dffunmap;
            sat -tempinduct -prove differ 0 -set-init-zero -seq 1 -maxsteps 40 -verify" >"$work/$2.log" 2>&1 \
    && grep -q "Induction step proven: SUCCESS" "$work/$2.log"
}

mutate same "" "" || exit 1

while IFS='|' read -r name old new; do
  [[ -z $name || $name == \#* ]] && continue
  mutate "$name" "$old" "$new" || { failed=$((failed + 1)); continue; }
  miter "$name" "$name" "1'b0"
  if prove "$name" "$name"; then
    echo "pass  $name: no change while the input is idle"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: a difference while the input is idle, see $work/$name.log"
    failed=$((failed + 1))
  fi
done <<'LIST'
# name|line as written|line as mutated
demand_bit1|assign demand = (AW + 2)'(level) + (AW + 2)'(push) + (AW + 2)'(s_ready) + (AW + 2)'(1);|assign demand = (((AW + 2)'(level) + (AW + 2)'(push) + (AW + 2)'(s_ready)) | (AW + 2)'(2)) + (AW + 2)'(1);
depth_bit2|s_ready <= !flush_q && demand <= (AW + 2)'(DEPTH);|s_ready <= !flush_q && demand <= ((AW + 2)'(DEPTH) ^ (AW + 2)'(4));
level_bit0|assign level     = write_ptr - read_ptr;|assign level     = (write_ptr - read_ptr) | (AW + 1)'(1);
LIST

# the same proof on a live input finds the difference
miter live level_bit0 "free_valid"
if prove level_bit0 live; then
  echo "FAIL  live: no difference found with s_valid free"
  failed=$((failed + 1))
elif grep -q "proof did fail" "$work/live.log"; then
  echo "pass  live: the level mutant shows once s_valid is free"
  passed=$((passed + 1))
else
  echo "FAIL  live: the proof did not run, see $work/live.log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
