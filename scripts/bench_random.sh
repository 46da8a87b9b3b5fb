#!/bin/bash
# Every bench run in Verilator with registers and memories starting at random values, per seed.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
build_dir=${RANDOM_BUILD:-$root/build/bench_random}
seeds=${RANDOM_SEEDS:-1 2}
jobs=${RANDOM_JOBS:-2}

fail() {
  echo "bench_random: FAIL ($1)"
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
command -v python3 > /dev/null || fail "python3 not found"
command -v timeout > /dev/null || fail "timeout not found"
mkdir -p "$build_dir" || fail "cannot create $build_dir"
build_dir=$(cd "$build_dir" && pwd)

# SOURCES AND RUNS
# Files, runs and the first clock's period come from the bench definition in design.json. RTL_DIR
# swaps in another copy of rtl/.
python3 - "$root/design.json" "$build_dir" "$rtl_dir" << 'READ' || fail "cannot read design.json"
import json, sys
design = json.load(open(sys.argv[1]))
build, rtl = sys.argv[2], sys.argv[3]
files = [rtl + name[3:] if name.startswith("rtl/") else name for name in design["files"]]
with open(build + "/sources.txt", "w") as out:
    out.write("\n".join(files + design["bench"]["files"]) + "\n")
with open(build + "/runs.txt", "w") as out:
    out.write("\n".join(design["bench"]["plusargs"]) + "\n")
with open(build + "/settings.txt", "w") as out:
    out.write("%s %s %s\n" % (design["bench"]["top"], design["bench"]["timescale"],
                              design["clocks"][0]["period_ns"]))
READ
read -r top timescale period_ns < "$build_dir/settings.txt"

# CELL MODEL
# The kit's clock-gate model is built on a primitive table, so the latch is written out here. It is
# open while CLK is low and passes ENA or SE.
cat > "$build_dir/cells.v" << 'MODEL'
module ICGx1_ASAP7_75t_R(GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
MODEL

# BUILD
# Unique initial values are what lets +verilator+rand+reset+2 randomize every variable that has no
# initial value of its own, memories included.
sources="$build_dir/cells.v $rtl_dir/models/*.sv"
for file in $(cat "$build_dir/sources.txt"); do
  case $file in
    /*) sources="$sources $file" ;;
    *) sources="$sources $root/$file" ;;
  esac
done

rm -rf "$build_dir/obj"
verilator --binary --timing --timescale "$timescale" -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -I"$root/tb" -I"$rtl_dir" \
  --top-module "$top" -Mdir "$build_dir/obj" -o bench $sources > "$build_dir/compile.log" 2>&1 \
  || fail "verilator: see $build_dir/compile.log"

# RUNS
# Each run starts from the seed's random values, and passes as the bench's own criterion says.
cd "$root" || fail "no project root"
failed=0
total=0
for seed in $seeds; do
  while read -r plusargs; do
    [ -n "$plusargs" ] || continue
    name="seed=$seed,${plusargs//+/}"
    name=${name// /,}
    log="$build_dir/run.$name.log"
    timeout 120 "$build_dir/obj/bench" +verilator+seed+"$seed" +verilator+rand+reset+2 $plusargs \
      +period_ns="$period_ns" > "$log" 2>&1
    status=$?
    total=$((total + 1))
    if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
      echo "pass  $name"
    else
      failed=$((failed + 1))
      echo "FAIL  $name (exit $status)"
      grep -m 3 'BENCH FAIL\|%Error' "$log"
    fi
  done < "$build_dir/runs.txt"
done

[ $total -gt 0 ] || fail "no runs"
[ $failed -eq 0 ] || fail "$failed of $total runs"
echo "bench_random: PASS ($total runs)"
