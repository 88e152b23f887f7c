#!/bin/bash
# Peak memory of a command
#   flow/peak_memory.sh PEAKFILE -- COMMAND [ARGUMENT...]
set -u
if [ $# -lt 3 ] || [ "$2" != "--" ]; then
    echo "usage: $0 PEAKFILE -- COMMAND [ARGUMENT...]" >&2
    exit 2
fi
peak_file=$1
shift 2
interval=${PEAK_INTERVAL:-1}
if ! : > "$peak_file"; then
    echo "peak_memory: cannot write $peak_file" >&2
    exit 2
fi
if ! command -v "$1" > /dev/null; then
    echo "peak_memory: cannot start $1" >&2
    printf 'peak_rss_mb 0\nwall_s 0\nexit_status 127\ncommand %s\n' "$*" > "$peak_file"
    exit 127
fi

# Start the command in a session of its own
start=$SECONDS
setsid --wait "$@" &
root=$!
trap 'kill -TERM $root 2> /dev/null' INT TERM

# Sum the resident memory of the command's tree
# A process belongs to it by its session, or by its parent for a tool that starts a session of its own.
# Every process once seen stays in by process id and start time, so a child that outlives its parent and
# is handed to init still counts, and so do its own children.
tree_file=$(mktemp)
echo "$root" > "$tree_file"
page_kb=$(( $(getconf PAGESIZE) / 1024 ))
peak_kb=0
peak_at=0
while kill -0 "$root" 2> /dev/null; do
    sample_kb=$(cat /proc/[0-9]*/stat 2> /dev/null | awk -v tree_file="$tree_file" -v page_kb="$page_kb" -v session="$root" '
        BEGIN {
            while ((getline line < tree_file) > 0) {
                split(line, known, " ")
                member[known[1]] = (2 in known) ? known[2] : ""
            }
        }
        {
            pid = $1
            sub(/^.*\) /, "")
            parent[pid] = $2
            started[pid] = $20
            rss[pid] = $22
            if ($4 == session) {
                member[pid] = started[pid]
            }
        }
        END {
            for (pid in member) {
                if (!(pid in started) || (member[pid] != "" && member[pid] != started[pid])) {
                    delete member[pid]
                } else {
                    member[pid] = started[pid]
                }
            }
            do {
                added = 0
                for (pid in parent) {
                    if (!(pid in member) && (parent[pid] in member)) {
                        member[pid] = started[pid]
                        added = 1
                    }
                }
            } while (added)
            total = 0
            printf "" > tree_file
            for (pid in member) {
                total += rss[pid] * page_kb
                print pid, member[pid] > tree_file
            }
            print total
        }')
    if [ "${sample_kb:-0}" -gt "$peak_kb" ]; then
        peak_kb=$sample_kb
        peak_at=$((SECONDS - start))
    fi
    sleep "$interval"
done
wait "$root"
status=$?
rm -f "$tree_file"

# Write the figures
wall=$((SECONDS - start))
{
    echo "peak_rss_mb $((peak_kb / 1024))"
    echo "peak_at_s $peak_at"
    echo "wall_s $wall"
    echo "exit_status $status"
    echo "command $*"
} > "$peak_file"
echo "peak_memory: $((peak_kb / 1024)) MB at $peak_at s, $wall s in all, exit $status: $*" >&2
exit $status
