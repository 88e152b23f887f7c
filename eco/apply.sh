#!/usr/bin/env bash
# Patched copy of the sources for the error mask ECO
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: eco/apply.sh OUT" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$1"
out=$(cd "$1" && pwd)

# Copy the released sources
echo "apply: copying rtl tb model tests design.json to $out"
rm -rf "$out/rtl" "$out/tb" "$out/model" "$out/tests" "$out/design.json"
cp -R "$root/rtl" "$root/tb" "$root/model" "$root/tests" "$root/design.json" "$out/"

# Apply the patches in name order
# stored_mask.patch is the wrong variant that the unit bench must fail on, so it never goes into the copy.
# With -F0 a hunk that needs fuzz is rejected, so patch fails on it.
count=0
for file in "$root"/eco/error_mask/*.patch; do
  name=$(basename "$file")
  if [ "$name" = stored_mask.patch ]; then
    continue
  fi
  echo "apply: $name"
  if ! log=$(cd "$out" && patch -p1 --no-backup-if-mismatch -F0 < "$file" 2>&1); then
    echo "$log"
    echo "apply: FAIL $name did not apply cleanly" >&2
    exit 1
  fi
  echo "$log" | sed 's/^/  /'
  count=$((count + 1))
done

if [ "$count" -eq 0 ]; then
  echo "apply: FAIL no patch found in $root/eco/error_mask" >&2
  exit 1
fi
echo "apply: $count patches applied in $out"
