#!/bin/sh
# Release engine head proof (task prove) or its reachable variant (task reachable) in SymbiYosys.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
task=${1:-prove}
build_dir=${FORMAL_BUILD:-$root/build/formal}
limit=${FORMAL_TIMEOUT:-300}

fail() {
  echo "formal $task: FAIL ($1)"
  exit 1
}

case $task in
  prove) want=PASS ;;
  reachable) want=FAIL ;;
  *) fail "no such task" ;;
esac

command -v sby > /dev/null || fail "sby not found"
command -v timeout > /dev/null || fail "timeout not found"

mkdir -p "$build_dir" || fail "cannot create $build_dir"
build_dir=$(cd "$build_dir" && pwd)
work=$build_dir/$task
log=$build_dir/$task.log

# The .sby file names its sources relative to formal/.
cd "$root/formal" || fail "no formal folder"
start=$(date +%s)
timeout "$limit" sby -f -d "$work" release.sby "$task" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E "summary|DONE|ERROR" "$log"
grep -hs "error:" "$work/model/design.log"

[ $status -eq 124 ] && fail "time-out after $limit s"
[ -d "$work" ] || fail "sby exit $status, no work folder"

# Exactly one assertion, the probe's, with the expected status
sby --statusfmt csv "$work" > "$build_dir/$task.csv" 2> /dev/null || fail "sby exit $status, no status"
asserts=$(grep -c ",ASSERT," "$build_dir/$task.csv")
[ "$asserts" -eq 1 ] || fail "sby exit $status, $asserts assertions where the probe has one"
grep -q ",pfdm_release_probe\.sv:[0-9.-]*,ASSERT,$want," "$build_dir/$task.csv" ||
  fail "sby exit $status, the probe assertion is not $want"

if [ $want = PASS ]; then
  [ $status -eq 0 ] || fail "sby exit $status"
  echo "formal $task: PASS ($seconds s)"
  exit 0
fi

# The reachable variant must end with a trace.
step=$(grep ",ASSERT,FAIL," "$build_dir/$task.csv" | cut -d, -f10)
[ $status -eq 2 ] && [ -n "$step" ] || fail "sby exit $status"
echo "formal $task: FAIL (probe assertion fails at step $step, $seconds s)"
exit 1
