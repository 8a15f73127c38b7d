#!/bin/bash
# Memory guard of the detailed route
#
#   route_memory.sh [--plan] -- COMMAND [ARG...]
#
# Runs COMMAND once free memory and swap together hold ROUTE_MEMORY_GB. Where
# they fall short and ROUTE_SWAP is auto, it adds a swap file of ROUTE_SWAP_GB
# at ROUTE_SWAP_FILE for the length of COMMAND, and takes it off and deletes it
# afterwards, whether COMMAND passed or not. Adding swap needs root; without
# root, with ROUTE_SWAP=off, or where the file's file system lacks the space,
# it stops with a message and runs nothing. It also reports the peak of memory
# and swap in use on the machine while COMMAND ran.
#
# --plan prints what it would do and exits 0 (it would go ahead) or 1 (it
# would stop), and runs and adds nothing.
#
# Environment: ROUTE_MEMORY_GB (required), ROUTE_SWAP (auto or off, default
# auto), ROUTE_SWAP_GB (default 48), ROUTE_SWAP_FILE (required where swap may
# be added), MEMINFO (default /proc/meminfo), ROUTE_SAMPLE_SECONDS (default 10).
# Sizes are in GiB (1,048,576 kB), as /proc/meminfo counts them.

set -u

plan=0
if [ "${1:-}" = "--plan" ]; then
    plan=1
    shift
fi
if [ "${1:-}" != "--" ] || [ $# -lt 2 ]; then
    echo "route_memory: usage: route_memory.sh [--plan] -- COMMAND [ARG...]" >&2
    exit 2
fi
shift

meminfo=${MEMINFO:-/proc/meminfo}
need=${ROUTE_MEMORY_GB:-}
mode=${ROUTE_SWAP:-auto}
size=${ROUTE_SWAP_GB:-48}
swapfile=${ROUTE_SWAP_FILE:-}
sample=${ROUTE_SAMPLE_SECONDS:-10}

stop() {
    echo "flow: $*" >&2
    exit 1
}

is_count() {
    [[ "$1" =~ ^[0-9]+$ ]]
}

is_count "$need" || stop "ROUTE_MEMORY_GB must be a whole number of GB, not '$need'."
is_count "$size" || stop "ROUTE_SWAP_GB must be a whole number of GB, not '$size'."
case "$mode" in
    auto|off) ;;
    *) stop "ROUTE_SWAP must be auto or off, not '$mode'." ;;
esac

# A field of /proc/meminfo in kB; a missing or unreadable field stops the guard
field_kb() {
    local value
    value=$(awk -v key="$1:" '$1 == key && $3 == "kB" && $2 ~ /^[0-9]+$/ {print $2; found = 1} END {exit !found}' "$meminfo" 2>/dev/null) \
        || stop "cannot read $1 in kB from $meminfo."
    echo "$value"
}

free_gb() {
    local available swap_free
    available=$(field_kb MemAvailable) || exit 1
    swap_free=$(field_kb SwapFree) || exit 1
    echo $(( (available + swap_free) / 1048576 ))
}

free=$(free_gb) || exit 1
echo "flow: detailed routing needs $need GB of free memory and swap, and $free GB are free."

added=0
if [ "$free" -lt "$need" ]; then
    advice="add swap (see the README, Running it) or stop other runs, then run make route again."
    [ "$mode" = auto ] || stop "ROUTE_SWAP is off; $advice"
    [ "$(id -u)" -eq 0 ] || stop "adding swap needs root; $advice"
    [ -n "$swapfile" ] || stop "ROUTE_SWAP_FILE is not set; $advice"
    [ $(( free + size )) -ge "$need" ] \
        || stop "a swap file of ROUTE_SWAP_GB = $size GB leaves $(( free + size )) GB, short of $need GB; $advice"
    folder=$(dirname "$swapfile")
    mkdir -p "$folder" || stop "cannot make $folder for the swap file."
    disk_kb=$(df -Pk "$folder" 2>/dev/null | awk 'NR == 2 && $4 ~ /^[0-9]+$/ {print $4}')
    [ -n "$disk_kb" ] || stop "cannot read the free space of $folder."
    [ $(( disk_kb / 1048576 )) -ge $(( size + 4 )) ] \
        || stop "the swap file needs $size GB and 4 GB to spare in $folder, which has $(( disk_kb / 1048576 )) GB free; $advice"
    if [ -e "$swapfile" ]; then
        if awk -v file="$(readlink -f "$swapfile")" '$1 == file {found = 1} END {exit !found}' /proc/swaps; then
            stop "$swapfile is in use as swap by another run; $advice"
        fi
    fi
    if [ $plan -eq 1 ]; then
        echo "flow: plan: add a swap file of $size GB at $swapfile for the detailed route, which gives $(( free + size )) GB."
        exit 0
    fi
    rm -f "$swapfile"
    fallocate -l "${size}G" "$swapfile" || { rm -f "$swapfile"; stop "fallocate of $swapfile failed."; }
    chmod 600 "$swapfile"
    mkswap "$swapfile" > /dev/null || { rm -f "$swapfile"; stop "mkswap of $swapfile failed."; }
    swapon "$swapfile" || { rm -f "$swapfile"; stop "swapon of $swapfile failed."; }
    added=1
    echo "flow: swap file of $size GB added at $swapfile for the detailed route; $(free_gb) GB of memory and swap are free."
elif [ $plan -eq 1 ]; then
    echo "flow: plan: no swap added."
    exit 0
fi

# Peak of memory and swap in use on the machine, sampled while COMMAND runs
peak_file=$(mktemp)
in_use_kb() {
    awk '/^MemTotal:/ {t = $2} /^MemAvailable:/ {a = $2} /^SwapTotal:/ {st = $2} /^SwapFree:/ {sf = $2}
         END {print t - a + st - sf}' /proc/meminfo
}
in_use_kb > "$peak_file"
(
    peak=$(cat "$peak_file")
    while true; do
        now=$(in_use_kb)
        if [ "$now" -gt "$peak" ]; then
            peak=$now
            echo "$peak" > "$peak_file"
        fi
        sleep "$sample"
    done
) &
sampler=$!

finish() {
    kill "$sampler" 2>/dev/null
    wait "$sampler" 2>/dev/null
    local now
    now=$(in_use_kb)
    if [ -s "$peak_file" ] && [ "$now" -gt "$(cat "$peak_file")" ]; then
        echo "$now" > "$peak_file"
    fi
    if [ -s "$peak_file" ]; then
        awk '{printf "flow: memory and swap in use on the machine peaked at %.1f GB during the detailed route.\n", $1 / 1048576}' "$peak_file"
    fi
    rm -f "$peak_file"
    if [ $added -eq 1 ]; then
        if swapoff "$swapfile" && rm -f "$swapfile"; then
            echo "flow: swap file $swapfile taken off and deleted."
        else
            echo "flow: could not take off or delete the swap file $swapfile; do so by hand (swapoff, rm)."
        fi
        added=0
    fi
}
trap 'finish; exit 130' INT TERM

"$@"
status=$?
finish
exit $status
