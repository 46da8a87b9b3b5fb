#!/bin/bash
# Rewrites stamp file $1 only when the content of the files that follow has changed.
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sum=$(for file in "$@"; do
  [ -f "$file" ] || { echo "stamp: missing input $file" >&2; exit 1; }
  printf '%s ' "$file"
  sha256sum < "$file"
done | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
  echo "$sum" > "$stamp"
fi
