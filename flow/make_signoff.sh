#!/bin/bash
# Whole build and sign-off
#
# The two revisions are built side by side, and each level's checks run beside the next build. Every step runs
# even after a failure, so one run lists every miss, and the script fails if any step failed.

set -u

revisions=${REVISIONS:-base b}
make_command=${MAKE:-make}
jobs=${SIGNOFF_JOBS:-4}
memory_limit=${SIGNOFF_MEMORY_GB:-44}
# Configurations whose sign-off renews its rows of runs/signoff.csv (--record), for a release that moves their
# figures, such as "vdec_top"; the others are held to their rows
record_configs=${SIGNOFF_RECORD:-}
log_dir=build/make_signoff
failed_list=$log_dir/failed.txt
running_dir=$log_dir/running

rm -rf "$log_dir"
mkdir -p "$running_dir"
: > "$failed_list"

# Memory budget of each step, GB
# A step starts only while its budget fits beside those of the running steps, within 44 of the machine's 47 GB.
# The budgets are the peaks measured on release 1.3's databases, rounded up (runs/release-1.3-memory.rst):
# a top's sign-off 13.9 to 18.4 GB, flat timing 13.1, a top's detailed route 18.3 and 21.9, a slice's sign-off
# 9.9 and its route 12.8. Two top sign-offs and their two scan shifts fit together,
# and flat timing waits for one of them. A top's stages up to global route peaked at 3.7 and 3.9 GB (run
# release-1.8-2), so they book apart from its routing, and the slices' sign-offs run beside them.
budget() {
    case $1 in
        top-*-signoff) echo 19 ;;
        top-*-place) echo 4 ;;
        top-*-build) echo 22 ;;
        *-flat-timing) echo 14 ;;
        slice-*-build) echo 13 ;;
        slice-*-signoff) echo 10 ;;
        *-scan-shift) echo 3 ;;
        *) echo 2 ;;
    esac
}

# Wait until the step's budget fits, and book it
admit() {
    local name=$1 need=$2
    until (
        flock 9
        used=$(cat "$running_dir"/* 2> /dev/null | awk '{ total += $1 } END { print total + 0 }')
        if [ "$used" -eq 0 ] || [ $((used + need)) -le "$memory_limit" ]; then
            echo "$need" > "$running_dir/$name"
        else
            exit 1
        fi
    ) 9> "$log_dir/memory.lock"; do
        sleep 10
    done
}

# Run one step with its output and its peak memory in files of its own
step() {
    local name=$1
    shift
    local log=$log_dir/$name.log
    local need
    need=$(budget "$name")
    admit "$name" "$need"
    local start=$SECONDS
    echo "signoff step: $name: $*"
    if flow/peak_memory.sh "$log_dir/$name.peak" -- bash -c "$*" > "$log" 2>&1; then
        echo "signoff step passed: $name ($(( (SECONDS - start) / 60 )) min)"
    else
        echo "signoff step failed: $name ($(( (SECONDS - start) / 60 )) min, log $log)"
        echo "$name" >> "$failed_list"
    fi
    rm -f "$running_dir/$name"
}

# Checks of one final level, side by side
level_checks() {
    local level=$1 rev=$2 short=$3 config=$4
    local make_level="$make_command LEVEL=$level REV=$rev"
    (
        step $short-$rev-check-flow "$make_level STAGE=placed check-flow"
        step $short-$rev-clock-tree "$make_level check-clock-tree"
        step $short-$rev-cell-mix "$make_level check-cell-mix"
        if [ "$level" = vdec_top ]; then
            step $short-$rev-port-slack "$make_level check-port-slack"
            step $short-$rev-flat-timing "$make_level check-flat-timing"
        fi
        step $short-$rev-views "$make_level views check-views"
    ) &
    step $short-$rev-scan-shift "$make_level check-scan-shift" &
    local record=""
    case " $record_configs " in
        *" $config "*) record=" --record" ;;
    esac
    step $short-$rev-signoff "signoff run signoff/$config.toml -D rev=$rev -j $jobs$record --out build/signoff/$config-$rev" &
    wait
}

# Build one revision: the slice, then the top while the slice's checks run
# The top's clock and view checks read the slice's, so they wait for them.
revision() {
    local rev=$1
    step slice-$rev-build "$make_command LEVEL=vdec_slice REV=$rev finish abstract"
    level_checks vdec_slice $rev slice vdec_slice &
    local slice_checks=$!
    step top-$rev-place "$make_command LEVEL=vdec_top REV=$rev groute"
    step top-$rev-build "$make_command LEVEL=vdec_top REV=$rev finish"
    wait $slice_checks
    level_checks vdec_top $rev top vdec_top
}

# Build what both revisions share before they part
step shared "$make_command build/lib/unpacked && $make_command LEVEL=vdec_slice synth && $make_command LEVEL=vdec_top synth"

step xcheck "$make_command xcheck" &
for rev in $revisions; do
    revision $rev &
done
wait

step compare-pins "$make_command STAGE=final compare-pins"

# Peak memory of each step against its budget
for peak_file in "$log_dir"/*.peak; do
    name=$(basename "$peak_file" .peak)
    printf "make signoff: %-24s %6s MB peak, budget %s GB\n" "$name" "$(awk '/^peak_rss_mb/ { print $2 }' "$peak_file")" \
        "$(budget "$name")"
done

failed=$(wc -l < "$failed_list")
echo "make signoff: $failed steps failed, $(( SECONDS / 60 )) min"
if [ "$failed" -ne 0 ]; then
    sed 's/^/make signoff: failed /' "$failed_list"
    exit 1
fi
