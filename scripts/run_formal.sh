#!/bin/sh
# Release engine head proof (task prove), its reachable variant (task reachable) or the proof of its
# register copies (task copies) in SymbiYosys.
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
  copies) want=PASS ;;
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

sby --statusfmt csv "$work" > "$build_dir/$task.csv" 2> /dev/null || fail "sby exit $status, no status"

# The copies task has the engine's own assertions and none of the probe's, and every one is proved.
if [ $task = copies ]; then
  asserts=$(grep -c ",ASSERT," "$build_dir/$task.csv")
  proved=$(grep -c ",ASSERT,PASS," "$build_dir/$task.csv")
  [ "$asserts" -gt 0 ] || fail "sby exit $status, no assertions"
  grep -q ",pfdm_release_probe\.sv:" "$build_dir/$task.csv" && fail "sby exit $status, the probe assertion is in"
  [ "$proved" -eq "$asserts" ] || fail "sby exit $status, $proved of $asserts assertions proved"
  [ $status -eq 0 ] || fail "sby exit $status"
  echo "formal $task: PASS ($asserts assertions, $seconds s)"
  exit 0
fi

# Exactly one assertion, the probe's, with the expected status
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
