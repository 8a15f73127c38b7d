#!/bin/bash
# Memory guard of the detailed route (flow/scripts/route_memory.sh)
#
# The planned cases read /proc/meminfo excerpts from tests/cases/route_memory:
# a 48 GB machine with 46 GB available and no swap must get a swap file and go
# ahead, as root and with ROUTE_SWAP=auto, and must stop without root, with
# ROUTE_SWAP=off, with too small a swap file or on an unreadable meminfo. The
# live cases run commands through the guard: one with memory to spare, whose
# exit status must come through, and one that adds a 1 GB swap file, which must
# be active while the command runs and gone afterwards. The live swap case
# needs root, and fails without it.

set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
GUARD="$ROOT/flow/scripts/route_memory.sh"
CASES="$ROOT/tests/cases/route_memory"
WORK=$(mktemp -d)
trap 'rm -rf "$WORK"' EXIT
failures=0

# expect NAME STATUS PATTERN ENV... -- GUARD ARGS
expect() {
    local name=$1 want=$2 pattern=$3
    shift 3
    local envs=()
    while [ "$1" != "--" ]; do
        envs+=("$1")
        shift
    done
    shift
    local out status
    out=$(env "${envs[@]}" "$@" 2>&1)
    status=$?
    if [ "$status" -eq "$want" ] && grep -q -- "$pattern" <<< "$out"; then
        echo "PASS  $name (exit $status)"
    else
        echo "FAIL  $name: exit $status (expected $want), output does not show '$pattern' or the status differs:"
        sed 's/^/      /' <<< "$out"
        failures=$((failures + 1))
    fi
}

base=(ROUTE_MEMORY_GB=56 ROUTE_SWAP_GB=48 ROUTE_SWAP_FILE="$WORK/swap/route.swap")

# Planned cases
if [ "$(id -u)" -eq 0 ]; then
    expect "46 GB free, no swap, root: adds 48 GB of swap" 0 "plan: add a swap file of 48 GB" \
        "${base[@]}" MEMINFO="$CASES/no_swap.meminfo" -- bash "$GUARD" --plan -- true
else
    echo "FAIL  46 GB free, no swap, root: the case needs root"
    failures=$((failures + 1))
fi
expect "46 GB free, no swap, ROUTE_SWAP=off: stops" 1 "ROUTE_SWAP is off" \
    "${base[@]}" ROUTE_SWAP=off MEMINFO="$CASES/no_swap.meminfo" -- bash "$GUARD" --plan -- true
expect "46 GB free, no swap, not root: stops" 1 "adding swap needs root" \
    "${base[@]}" MEMINFO="$CASES/no_swap.meminfo" -- setpriv --reuid=65534 --regid=65534 --clear-groups bash "$GUARD" --plan -- true
expect "46 GB free, no swap, 8 GB swap file: stops" 1 "short of 56 GB" \
    "${base[@]}" ROUTE_SWAP_GB=8 MEMINFO="$CASES/no_swap.meminfo" -- bash "$GUARD" --plan -- true
expect "46 GB free and 48 GB of swap: no swap added" 0 "plan: no swap added" \
    "${base[@]}" MEMINFO="$CASES/with_swap.meminfo" -- bash "$GUARD" --plan -- true
expect "meminfo without MemAvailable: stops" 1 "cannot read MemAvailable" \
    "${base[@]}" MEMINFO="$CASES/no_available.meminfo" -- bash "$GUARD" --plan -- true
expect "ROUTE_MEMORY_GB not a number: stops" 1 "ROUTE_MEMORY_GB must be a whole number" \
    ROUTE_MEMORY_GB=lots MEMINFO="$CASES/with_swap.meminfo" -- bash "$GUARD" --plan -- true

# Live cases
expect "memory to spare: runs the command and passes its exit status" 3 "peaked at" \
    "${base[@]}" ROUTE_SAMPLE_SECONDS=1 MEMINFO="$CASES/with_swap.meminfo" -- bash "$GUARD" -- sh -c 'exit 3'

if [ "$(id -u)" -eq 0 ]; then
    # In the build folder, as the flow's own swap file, since /tmp may be a file system that takes no swap
    mkdir -p "$ROOT/build"
    LIVE=$(mktemp -d "$ROOT/build/route_memory_test.XXXXXX")
    trap 'rm -rf "$WORK" "$LIVE"' EXIT
    swapfile="$(readlink -f "$LIVE")/route.swap"
    # The command sees the swap file active; afterwards it must be off and deleted
    expect "adds a 1 GB swap file for the command" 0 "taken off and deleted" \
        ROUTE_MEMORY_GB=47 ROUTE_SWAP_GB=1 ROUTE_SWAP_FILE="$swapfile" ROUTE_SAMPLE_SECONDS=1 \
        MEMINFO="$CASES/no_swap.meminfo" -- bash "$GUARD" -- \
        sh -c "grep -q '^$swapfile ' /proc/swaps"
    if grep -q "^$swapfile " /proc/swaps || [ -e "$swapfile" ]; then
        echo "FAIL  the swap file is still active or present after the command"
        failures=$((failures + 1))
    else
        echo "PASS  the swap file is off and deleted after the command"
    fi
else
    echo "FAIL  adds a 1 GB swap file for the command: the case needs root"
    failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
    echo "route_memory: FAIL, $failures cases"
    exit 1
fi
echo "route_memory: PASS"
