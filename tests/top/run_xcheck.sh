#!/usr/bin/env bash
# Four-state simulation of the top with Icarus
set -euo pipefail

# Take the RTL folder and the output folder, by default the released rtl/ and build/top_rtl
# The ECO passes its patched copy and an output folder of its own, to keep the release's log.
RTL=rtl
OUT=build/top_rtl
if [ $# -ge 1 ]; then
  RTL=$(cd "$1" && pwd)
fi
if [ $# -ge 2 ]; then
  mkdir -p "$2"
  OUT=$(cd "$2" && pwd)
fi
cd "$(dirname "$0")/../.."
mkdir -p "$OUT"

# Simulation model of the ICG behind the clock-gate wrapper
cat > "$OUT/icg_iverilog.v" <<'CELL'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg open_q;
  always @(CLK or ENA or SE) if (!CLK) open_q <= ENA | SE;
  assign GCLK = CLK & open_q;
endmodule
CELL

echo "xcheck: compiling $RTL"
iverilog -g2012 -o "$OUT/xcheck.vvp" tests/top/xcheck_tb.v "$RTL"/*.v "$RTL"/models/*.v "$OUT/icg_iverilog.v"
echo "xcheck: running"
vvp -n "$OUT/xcheck.vvp" | tee "$OUT/xcheck.log"
grep -q "xcheck: PASS" "$OUT/xcheck.log"
