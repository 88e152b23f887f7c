#!/usr/bin/env bash
# Equivalence of the fetch unit with its reference
set -euo pipefail
cd "$(dirname "$0")/../.."

# The reference is the fetch unit of the RTL freeze, which read the tracking head through the array.
REFERENCE=${REFERENCE:-4fc262e}
DESIGN=${DESIGN:-rtl/vdec_fetch.v}
OUT=${OUT:-build/fetch_equiv}
mkdir -p "$OUT"

echo "fetch_equiv: reference rtl/vdec_fetch.v at $REFERENCE, design $DESIGN"
# The reference also gets the 7-bit body credit count, which mends a wrap of the 6-bit one when a slice
# credits a discarded tail ahead of its read, and the busy term without the selected read, which raised
# status_busy again while a discarded tail was read.
git show "$REFERENCE:rtl/vdec_fetch.v" | sed -e 's/^module vdec_fetch /module vdec_fetch_reference /' \
    -e 's/reg  \[5:0\]  body_credit;/reg  [6:0]  body_credit;/' \
    -e "s/(body_credit >= {3'd0, chunk})/(body_credit >= {4'd0, chunk})/" \
    -e "s/body_credit <= 6'd60;/body_credit <= 7'd60;/" \
    -e "s/body_credit - (take ? {2'd0, issue_count} : 6'd0) + {5'd0, credit_body_q\[s\]}/body_credit - (take ? {3'd0, issue_count} : 7'd0) + {6'd0, credit_body_q[s]}/" \
    -e "s/assign busy = desc_active | sel_valid | (merge_reserved != 6'd0);/assign busy = desc_active | (merge_reserved != 6'd0);/" \
    > "$OUT/vdec_fetch_reference.v"
grep -q "^module vdec_fetch_reference " "$OUT/vdec_fetch_reference.v"
if [ "$(grep -c "body_credit.*7'd\|\[6:0\]  body_credit\|{4'd0, chunk}" "$OUT/vdec_fetch_reference.v")" -ne 4 ]; then
  echo "fetch_equiv: FAIL, the body credit mend did not apply to the reference"
  exit 1
fi
if ! grep -q "^  assign busy = desc_active | (merge_reserved != 6'd0);" "$OUT/vdec_fetch_reference.v"; then
  echo "fetch_equiv: FAIL, the busy mend did not apply to the reference"
  exit 1
fi

# Prove the pairs one cycle after a reset, then by induction
if REFERENCE_RTL="$OUT/vdec_fetch_reference.v" DESIGN_RTL="$DESIGN" EQUIV_STEPS=1 \
    yosys -q -l "$OUT/equiv.log" -c tests/fetch/fetch_equiv.tcl; then
  grep "Of those cells" "$OUT/equiv.log" | tail -1 | sed 's/^ */fetch_equiv: /'
  echo "fetch_equiv: PASS"
else
  grep -E "Unproven|ERROR" "$OUT/equiv.log" | head -8
  echo "fetch_equiv: FAIL, see $OUT/equiv.log"
  exit 1
fi
