#!/usr/bin/env bash
# Error mask status proof with SymbiYosys
set -euo pipefail

usage="usage: eco/error_mask/run_regs_formal.sh SRC [--expect-fail-with PATCH]"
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

out=build/eco/regs_formal
if [ -n "$wrong_patch" ]; then
  out=build/eco/regs_formal_$(basename "$wrong_patch" .patch)
fi
rm -rf "$out"
mkdir -p "$out/rtl"

# Gather the block, the property and the job
cp "$src/rtl/vdec_regs.v" "$out/rtl/vdec_regs.v"
if [ -n "$wrong_patch" ]; then
  echo "run_regs_formal: applying $(basename "$wrong_patch") to a copy of $src/rtl/vdec_regs.v"
  (cd "$out" && patch -p1 --no-backup-if-mismatch -F0 < "$wrong_patch")
fi
cp "$out/rtl/vdec_regs.v" eco/error_mask/regs_mask_formal.sv eco/error_mask/regs_mask.sby "$out/"

echo "run_regs_formal: proving $src/rtl/vdec_regs.v${wrong_patch:+ with $(basename "$wrong_patch")}"
status=0
(cd "$out" && sby -f regs_mask.sby) > "$out/sby.log" 2>&1 || status=$?
grep -E "summary|DONE|Assert failed" "$out/sby.log" || true

# Judge the solver's answer
# Only a proof counts as a pass, and only a counterexample as the expected failure, so an undecided run fails both ways.
if [ -z "$wrong_patch" ]; then
  if [ "$status" -eq 0 ] && grep -q "DONE (PASS" "$out/sby.log"; then
    echo "run_regs_formal: PASS"
    exit 0
  fi
  echo "run_regs_formal: FAIL, the property was not proved (sby status $status)"
  exit 1
fi
if grep -q "DONE (FAIL" "$out/sby.log" && grep -q "counterexample trace" "$out/sby.log"; then
  echo "run_regs_formal: PASS, the property fails on $(basename "$wrong_patch") as it must"
  exit 0
fi
echo "run_regs_formal: FAIL, no counterexample on $(basename "$wrong_patch") (sby status $status)"
exit 1
