#!/bin/sh
# Build and check the Murphi models with rumur; exits non-zero on any error, time-out or build failure.
set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD=${MODEL_BUILD:-$ROOT/build/murphi}
LIMIT=${MODEL_TIMEOUT:-300}
THREADS=${MODEL_THREADS:-4}
MODELS=${*:-"reassembly stream_pipeline"}

mkdir -p "$BUILD" || exit 1
status=0

for name in $MODELS; do
  source="$ROOT/model/$name.m"
  log="$BUILD/$name.log"

  if ! rumur --threads "$THREADS" --deadlock-detection stuck --pack-state off --set-capacity 268435456 --output "$BUILD/$name.c" "$source" >"$BUILD/$name.rumur.log" 2>&1; then
    cat "$BUILD/$name.rumur.log"
    echo "$name: FAIL (rumur)"
    status=1
    continue
  fi
  if ! cc -O2 -mcx16 -o "$BUILD/$name" "$BUILD/$name.c" -lpthread >"$BUILD/$name.cc.log" 2>&1; then
    tail -20 "$BUILD/$name.cc.log"
    echo "$name: FAIL (cc)"
    status=1
    continue
  fi

  start=$(date +%s)
  timeout "$LIMIT" "$BUILD/$name" >"$log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))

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
done

if [ $status -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $status
