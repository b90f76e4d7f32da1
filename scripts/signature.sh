#!/bin/bash
# Content signature of a stage's source files: rewrites the signature file only when the
# content of its inputs changes, so that make redoes a stage for new content, not new dates.
set -euo pipefail
out=$1
shift
mkdir -p "$(dirname "$out")"
for file in "$@"; do
  [ -f "$file" ] || { echo "signature: missing input $file" >&2; exit 1; }
done
new=$(sha256sum "$@")
if [ ! -f "$out" ] || [ "$(cat "$out")" != "$new" ]; then
  printf '%s\n' "$new" > "$out"
fi
