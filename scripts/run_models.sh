#!/bin/sh
# Build and check the Murphi models with rumur, then each rule variant; exits non-zero on any error
# of a model, a variant that passes or fails otherwise than listed, a time-out or a build failure.
set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD=${MODEL_BUILD:-$ROOT/build/murphi}
LIMIT=${MODEL_TIMEOUT:-300}
THREADS=${MODEL_THREADS:-4}
MODELS=${*:-"reassembly stream_pipeline"}

# RULE VARIANTS
# Model, rule constant set false, and the error that the copy must stop with. Where two threads
# may meet either of two errors first, both are given, split by a bar.
VARIANTS='
reassembly DRY_ENDS_TURN deadlock
reassembly QUEUE_FIRST chain out of stream order
reassembly QUOTA_ON_EXTEND invariant "held cells within quota" failed
reassembly REMEMBER_ENDED invariant "a freed or closed stream never opens again" failed|honest peer overran the connection credit
reassembly OPEN_AFTER_DRAIN invariant "host sees no byte of a stream after its slot'"'"'s next open" failed
reassembly REFUND_HELD invariant "connection credit accounts for every open stream" failed
reassembly H2_WINDOW_AT_START invariant "connection credit accounts for every open stream" failed
stream_pipeline CONN_BYPASS connection credit differs from the reference after a part
stream_pipeline SIDE_WAITS part outcome differs from the reference
stream_pipeline SIDE_UNBYPASS part outcome differs from the reference
stream_pipeline HAND_AFTER_OUTPUT cells of a slot reach the release engine'"'"'s tokens out of order
stream_pipeline HAND_ON_MOVE part handed over twice
'

mkdir -p "$BUILD" || exit 1
rm -f "$BUILD/variant.status"
status=0

# Build and run one model file; sets log, rc and seconds, and returns non-zero when it did not build.
check() {
  unit=$1
  source=$2
  log="$BUILD/$unit.log"
  if ! rumur --threads "$THREADS" --deadlock-detection stuck --pack-state off --set-capacity 268435456 --output "$BUILD/$unit.c" "$source" >"$BUILD/$unit.rumur.log" 2>&1; then
    cat "$BUILD/$unit.rumur.log"
    echo "$unit: FAIL (rumur)"
    return 1
  fi
  if ! cc -O2 -mcx16 -o "$BUILD/$unit" "$BUILD/$unit.c" -lpthread >"$BUILD/$unit.cc.log" 2>&1; then
    tail -20 "$BUILD/$unit.cc.log"
    echo "$unit: FAIL (cc)"
    return 1
  fi
  start=$(date +%s)
  timeout "$LIMIT" "$BUILD/$unit" >"$log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  return 0
}

for name in $MODELS; do
  if ! check "$name" "$ROOT/model/$name.m"; then
    status=1
    continue
  fi
  grep -E "states|rules fired|cover|liveness|Status|error|failed" "$log" | tail -12
  if [ $rc -eq 124 ]; then
    echo "$name: FAIL (time-out after ${LIMIT} s)"
    status=1
  elif [ $rc -ne 0 ] || ! grep -q "No error found" "$log"; then
    echo "$name: FAIL (exit $rc, ${seconds} s, see $log)"
    status=1
  else
    echo "$name: PASS (${seconds} s)"
  fi

  # Each variant must stop with its own error: a pass, a time-out or another error fails.
  echo "$VARIANTS" | while read -r model constant expected; do
    [ "$model" = "$name" ] || continue
    variant="$name.$constant"
    sed "s/^\( *$constant: *\)true;/\1false;/" "$ROOT/model/$name.m" >"$BUILD/$variant.m"
    if ! grep -q "^ *$constant: *false;" "$BUILD/$variant.m"; then
      echo "$variant: FAIL (no constant $constant)"
      echo 1 >"$BUILD/variant.status"
      continue
    fi
    if ! check "$variant" "$BUILD/$variant.m"; then
      echo 1 >"$BUILD/variant.status"
      continue
    fi
    states=$(grep -E "^[[:space:]]*[0-9]+ states," "$log" | tail -1 | sed 's/^[[:space:]]*//')
    echo "$expected" | tr '|' '\n' >"$BUILD/$variant.expected"
    if [ $rc -eq 1 ] && grep -q "error(s) found" "$log" && grep -qF -f "$BUILD/$variant.expected" "$log"; then
      found=$(grep -oF -f "$BUILD/$variant.expected" "$log" | head -1)
      echo "$variant: fails as it must ($found; $states)"
    elif [ $rc -eq 124 ]; then
      echo "$variant: FAIL (time-out after ${LIMIT} s)"
      echo 1 >"$BUILD/variant.status"
    else
      echo "$variant: FAIL (exit $rc, ${seconds} s, without the error \"$expected\", see $log)"
      echo 1 >"$BUILD/variant.status"
    fi
  done
  if [ -f "$BUILD/variant.status" ]; then
    rm -f "$BUILD/variant.status"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $status
