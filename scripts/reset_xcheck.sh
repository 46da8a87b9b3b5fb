#!/bin/sh
# Four-state reset run of potoo_fdm in Icarus Verilog.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
build_dir=${BUILD_DIR:-$root/build/reset_xcheck}

fail() {
  echo "reset_xcheck: FAIL ($1)"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# The clock-gate model is read from the PDK at run time.
cell_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
cell_model=$(grep -l "^module ICGx1_ASAP7_75t_R " "$cell_dir"/asap7sc7p5t_SEQ_RVT_*.v 2> /dev/null | head -n 1)
[ -n "$cell_model" ] || fail "no ICGx1_ASAP7_75t_R model in $cell_dir"

mkdir -p "$build_dir" || fail "cannot create $build_dir"

# The package goes first, the bench before the RTL so that its timescale applies.
sources="$root/tb/reset_xcheck_tb.sv $rtl_dir/pfdm_pkg.sv"
for file in "$rtl_dir"/*.sv "$rtl_dir"/models/*.sv; do
  [ "$(basename "$file")" = pfdm_pkg.sv ] && continue
  sources="$sources $file"
done

iverilog -g2012 -s reset_xcheck_tb -o "$build_dir/reset_xcheck.vvp" $sources "$cell_model" \
  > "$build_dir/compile.log" 2>&1
status=$?
cat "$build_dir/compile.log"
[ $status -eq 0 ] || fail "iverilog exit $status"

timeout 600 vvp -n "$build_dir/reset_xcheck.vvp" > "$build_dir/sim.log" 2>&1
status=$?
cat "$build_dir/sim.log"
[ $status -eq 0 ] || fail "vvp exit $status"

grep -q "^RESET XCHECK FAIL" "$build_dir/sim.log" && fail "unknown control output after reset"
grep -q "^ERROR: " "$build_dir/sim.log" && fail "an RTL assertion failed, first at $(grep -m 1 "^ERROR: " "$build_dir/sim.log" | cut -d" " -f2)"
grep -q "^RESET XCHECK PASS" "$build_dir/sim.log" || fail "simulation gave no result"

echo "reset_xcheck: PASS"
