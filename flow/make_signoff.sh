#!/bin/bash
# Whole build and sign-off
#
# The two revisions are built side by side, and each level's checks run beside the next build. Every step
# runs even after a failure, so one run lists every miss, and the script fails if any step failed.

set -u

revisions=${REVISIONS:-base b}
make_command=${MAKE:-make}
jobs=${SIGNOFF_JOBS:-4}
log_dir=build/make_signoff
failed_list=$log_dir/failed.txt

rm -rf "$log_dir"
mkdir -p "$log_dir"
: > "$failed_list"

# Run one step with its output in a log of its own
step() {
    local name=$1
    shift
    local log=$log_dir/$name.log
    local start=$SECONDS
    echo "signoff step: $name: $*"
    if bash -c "$*" > "$log" 2>&1; then
        echo "signoff step passed: $name ($(( (SECONDS - start) / 60 )) min)"
    else
        echo "signoff step failed: $name ($(( (SECONDS - start) / 60 )) min, log $log)"
        echo "$name" >> "$failed_list"
    fi
}

# Checks of one final level, side by side
level_checks() {
    local level=$1 rev=$2 short=$3
    (
        step $short-$rev-check-flow "$make_command LEVEL=$level REV=$rev STAGE=placed check-flow"
        step $short-$rev-clock-tree "$make_command LEVEL=$level REV=$rev check-clock-tree"
        step $short-$rev-cell-mix "$make_command LEVEL=$level REV=$rev check-cell-mix"
        if [ "$level" = vdec_top ]; then
            step $short-$rev-port-slack "$make_command LEVEL=$level REV=$rev check-port-slack"
            step $short-$rev-flat-timing "$make_command REV=$rev check-flat-timing"
        fi
        step $short-$rev-views "$make_command LEVEL=$level REV=$rev views check-views"
    ) &
    step $short-$rev-scan-shift "$make_command LEVEL=$level REV=$rev check-scan-shift" &
    step $short-$rev-signoff "signoff run signoff/$level.toml -D rev=$rev -j $jobs --out build/signoff/$level-$rev" &
    wait
}

# Build one revision: the slice, then the top while the slice's checks run
# The top's clock and view checks read the slice's, so they wait for them.
revision() {
    local rev=$1
    step slice-$rev-build "$make_command LEVEL=vdec_slice REV=$rev finish abstract"
    level_checks vdec_slice $rev slice &
    local slice_checks=$!
    step top-$rev-build "$make_command LEVEL=vdec_top REV=$rev finish"
    wait $slice_checks
    level_checks vdec_top $rev top
}

# Build what both revisions share before they part
step shared "$make_command build/lib/unpacked && $make_command LEVEL=vdec_slice synth && $make_command LEVEL=vdec_top synth"

step xcheck "$make_command xcheck" &
for rev in $revisions; do
    revision $rev &
done
wait

step compare-pins "$make_command STAGE=final compare-pins"

failed=$(wc -l < "$failed_list")
echo "make signoff: $failed steps failed, $(( SECONDS / 60 )) min"
if [ "$failed" -ne 0 ]; then
    sed 's/^/make signoff: failed /' "$failed_list"
    exit 1
fi
