#!/bin/bash
# Scan shift simulation of a routed netlist
#   tests/signoff/scan_shift.sh NETLIST CHAINS WORK_DIR [SLICE_NETLIST SLICE_CHAINS]
# With the slice's netlist and chains, NETLIST is the top's and its chains run on through every slice.
set -eu -o pipefail
if [ $# -ne 3 ] && [ $# -ne 5 ]; then
    echo "usage: $0 NETLIST CHAINS WORK_DIR [SLICE_NETLIST SLICE_CHAINS]" >&2
    exit 2
fi
netlist=$1
chains=$2
work=$3
inputs=("$@")
unset "inputs[2]"
for file in "${inputs[@]}"; do
    if [ ! -f "$file" ]; then
        echo "scan_shift: FAIL, $file not found"
        exit 1
    fi
done
mkdir -p "$work"

# Build cell models from the typical Liberty of every flavour
echo "scan_shift: building cell models"
script=$work/cells.ys
: > "$script"
for lib in build/lib/asap7sc7p5t_*_{LVT,SLVT,RVT}_TT_nldm_*.lib; do
    echo "read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch $lib" >> "$script"
done
echo "write_verilog -noattr $work/cells.v" >> "$script"
yosys -q -l "$work/cells.log" -s "$script"

# Model every clock gate that the netlists use
# Liberty gives the ICG as a state table, which the generated cell models leave out.
sources=("$netlist")
if [ $# -eq 5 ]; then
    sources+=("$4")
fi
for master in $(grep -ho '^ *ICGx[0-9]*_ASAP7_75t_[A-Z]*' "${sources[@]}" | sort -u); do
    sed "s/ICG_CELL/$master/" tests/signoff/icg_model.v
done > "$work/icg_models.v"
echo "scan_shift: $(grep -c '^module' "$work/icg_models.v") clock gate models"

# Write the testbench
bench_options=(--netlist "$netlist" --chains "$chains")
if [ $# -eq 5 ]; then
    bench_options+=(--slice-netlist "$4" --slice-chains "$5")
fi
python3 tests/signoff/scan_shift.py "${bench_options[@]}" --bench "$work/scan_shift_tb.v" --seed "${SEED:-1}"

# Compile, and fail on any error rather than on a stale simulation
echo "scan_shift: compiling ${sources[*]}"
rm -f "$work/scan_shift.vvp"
start=$SECONDS
status=0
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb "$work/scan_shift_tb.v" "$work/cells.v" \
    "$work/icg_models.v" rtl/models/*.v "${sources[@]}" > "$work/compile.log" 2>&1 || status=$?
grep -v "warning: Some modules have no timescale\|: inherits timescale from\|: : Cells.v" "$work/compile.log" || true
if [ $status -ne 0 ] || [ ! -f "$work/scan_shift.vvp" ]; then
    echo "scan_shift: FAIL, the netlist did not compile"
    exit 1
fi
echo "scan_shift: compiled in $((SECONDS - start)) s"

# Simulate
echo "scan_shift: simulating"
start=$SECONDS
vvp -n "$work/scan_shift.vvp" | tee "$work/scan_shift.log"
echo "scan_shift: simulated in $((SECONDS - start)) s"
grep -q "scan_shift: PASS" "$work/scan_shift.log"
