#!/bin/bash
# Bench runs of known functional misses, in Verilator; each must end in BENCH PASS.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build_dir=${MISS_BUILD:-$root/build/known_misses}
jobs=${MISS_JOBS:-2}

fail() {
  echo "known_misses: FAIL ($1)"
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
[ $# -gt 0 ] || fail "no test named"
mkdir -p "$build_dir" || fail "cannot create $build_dir"
build_dir=$(cd "$build_dir" && pwd)

# The kit's clock-gate model needs timing checks to drive its inputs, so the gate is modelled here.
# Its latch is open while CLK is low and passes ENA or SE.
cat > "$build_dir/clock_gate_model.sv" << 'MODEL'
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
MODEL

# BUILD
files=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))") \
  || fail "cannot read design.json"
(cd "$root" && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
   -j "$jobs" --Mdir "$build_dir/obj" --top-module potoo_fdm_tb -o bench -Itb \
   "$build_dir/clock_gate_model.sv" rtl/models/*.sv $files tb/potoo_fdm_tb.sv \
   -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1") > "$build_dir/build.log" 2>&1 \
  || fail "build: see $build_dir/build.log"

# RUNS
period=$(python3 -c "import json; print(json.load(open('$root/design.json'))['clocks'][0]['period_ns'])")
misses=0
for test in "$@"; do
  [ -r "$root/tests/cases/$test/script.mem" ] || fail "no vectors for $test"
  case $test in
    padded_cut) what="refund of a PADDED DATA frame whose packet ends at its pad-length byte" ;;
    padded_cut_credit) what="check of such a frame against a credit return that came after its header" ;;
    *) what="$test" ;;
  esac
  log=$build_dir/$test.log
  (cd "$root" && timeout 300 "$build_dir/obj/bench" +test="$test" +period_ns="$period") > "$log" 2>&1
  result=$(grep -E '^BENCH (PASS|FAIL)' "$log" | head -n 1)
  case $result in
    "BENCH PASS")
      echo "known_misses: $test passes, so the miss is fixed and its row in signoff/pending goes" ;;
    "BENCH FAIL"*)
      cycle=$(echo "$result" | sed -n 's/.*, cycle \([0-9]*\))$/\1/p')
      reason=$(echo "$result" | sed 's/^BENCH FAIL //; s/ (test [^)]*)$//')
      echo "MISS $test at cycle $cycle: $what ($reason)"
      misses=$((misses + 1)) ;;
    *)
      fail "$test gave no result, see $log" ;;
  esac
done

[ $misses -eq 0 ] || fail "$misses of $# known misses still fail"
echo "known_misses: PASS"
