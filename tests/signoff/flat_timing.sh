#!/bin/bash
# Flat timing of the top with every slice as its netlist, against the top's own timing with the slice's Liberty
#   tests/signoff/flat_timing.sh [TOP_DIR [SLICE_DIR]]
set -u -o pipefail
top_dir=${1:-build/vdec_top/${REV:-base}}
slice_dir=${2:-build/vdec_slice/${REV:-base}}
report_dir=$top_dir/flat_timing
mkdir -p "$report_dir"
rm -f "$report_dir"/*.log "$report_dir"/*.txt

# Run each view, mode and corner in a session of its own, four at a time
for view in flat top; do
    for mode in func shift; do
        for role in slow fast; do
            echo "$view $mode $role"
        done
    done
done | xargs -P 4 -L 1 bash -c 'VIEW=$0 MODE=$1 CORNER_ROLE=$2 TOP_DIR='"$top_dir"' SLICE_DIR='"$slice_dir"' \
    REPORT_DIR='"$report_dir"' sta -no_init -no_splash -exit tests/signoff/flat_timing.tcl \
    > '"$report_dir"'/$0.$1.$2.log 2>&1; echo "flat_timing: $0 $1 $2 finished, exit $?"'

# Compare the flat figures with the top's own
failed=0
printf "%-6s %-6s %12s %12s %12s %12s\n" mode corner "flat setup" "top setup" "flat hold" "top hold"
for mode in func shift; do
    for role in slow fast; do
        line() {
            grep -h "^FIGURE $1.$mode.$role " "$report_dir/$1.$mode.$role.log" 2>/dev/null
        }
        flat=$(line flat)
        top=$(line top)
        if [ -z "$flat" ]; then
            echo "FAIL flat.$mode.$role: no figures, see $report_dir/flat.$mode.$role.log"
            failed=$((failed + 1))
            continue
        fi
        set -- $flat
        flat_setup=$4 flat_hold=$8
        top_setup=-- top_hold=--
        if [ -n "$top" ]; then
            set -- $top
            top_setup=$4 top_hold=$8
        fi
        printf "%-6s %-6s %12s %12s %12s %12s\n" $mode $role $flat_setup $top_setup $flat_hold $top_hold
        echo "FIGURE flat_setup_${mode}_${role}_ps $flat_setup"
        echo "FIGURE flat_hold_${mode}_${role}_ps $flat_hold"
    done
done

# Count the misses that each run found at full precision
# The figures above are rounded, so a hold of -0.012 ps reads -0.0 there.
run_failures=$(grep -h "^FAIL" "$report_dir"/*.log)
if [ -n "$run_failures" ]; then
    echo "$run_failures"
    failed=$((failed + $(echo "$run_failures" | wc -l)))
fi
if [ $failed -ne 0 ]; then
    echo "flat_timing: FAIL, $failed misses"
    exit 1
fi
echo "flat_timing: PASS"
