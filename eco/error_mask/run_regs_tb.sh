#!/usr/bin/env bash
# Error mask unit bench with Icarus
set -euo pipefail

usage="usage: eco/error_mask/run_regs_tb.sh SRC [--expect-fail-with PATCH]"
if [ $# -ne 1 ] && [ $# -ne 3 ]; then
  echo "$usage" >&2
  exit 2
fi
src=$(cd "$1" && pwd)
wrong_patch=""
if [ $# -eq 3 ]; then
  if [ "$2" != --expect-fail-with ]; then
    echo "$usage" >&2
    exit 2
  fi
  wrong_patch=$(cd "$(dirname "$3")" && pwd)/$(basename "$3")
fi
cd "$(dirname "$0")/../.."

out=build/eco/regs_tb
rtl_file=$src/rtl/vdec_regs.v
if [ -n "$wrong_patch" ]; then
  out=build/eco/regs_tb_$(basename "$wrong_patch" .patch)
fi
rm -rf "$out"
mkdir -p "$out"

# Apply the wrong variant to a copy of the patched block
if [ -n "$wrong_patch" ]; then
  echo "run_regs_tb: applying $(basename "$wrong_patch") to a copy of $rtl_file"
  mkdir -p "$out/rtl"
  cp "$rtl_file" "$out/rtl/vdec_regs.v"
  (cd "$out" && patch -p1 --no-backup-if-mismatch -F0 < "$wrong_patch")
  rtl_file=$out/rtl/vdec_regs.v
fi

echo "run_regs_tb: compiling $rtl_file"
iverilog -g2012 -o "$out/regs_mask_tb.vvp" eco/error_mask/regs_mask_tb.sv "$rtl_file"

echo "run_regs_tb: running"
status=0
timeout 600 vvp -n "$out/regs_mask_tb.vvp" > "$out/regs_mask_tb.log" 2>&1 || status=$?
cat "$out/regs_mask_tb.log"
if [ "$status" -ne 0 ]; then
  echo "run_regs_tb: FAIL, the simulation ended with status $status"
  exit 1
fi

# Judge the bench's own verdict
# On the wrong variant only the bench's FAIL line counts, so a crash or a missing verdict still fails.
if [ -z "$wrong_patch" ]; then
  if grep -q "^regs_mask_tb: PASS" "$out/regs_mask_tb.log" && ! grep -q "^regs_mask_tb: FAIL" "$out/regs_mask_tb.log"; then
    echo "run_regs_tb: PASS"
    exit 0
  fi
  echo "run_regs_tb: FAIL, the bench did not pass"
  exit 1
fi
if grep -q "^regs_mask_tb: FAIL" "$out/regs_mask_tb.log" && ! grep -q "^regs_mask_tb: PASS" "$out/regs_mask_tb.log"; then
  echo "run_regs_tb: PASS, the bench fails on $(basename "$wrong_patch") as it must"
  exit 0
fi
echo "run_regs_tb: FAIL, the bench did not fail on $(basename "$wrong_patch")"
exit 1
