#!/bin/bash
# Scan shift through the netlist
# Usage: scan_shift.sh [--negative] [DATABASE.odb | NETLIST.v]
# The database defaults to NETLIST_DB, else the final one of the flow. SCAN_SIMULATOR=verilator
# builds with Verilator instead of Icarus. With --negative, a cut chain and a wrong expected
# length are run instead, and each must fail.
set -euo pipefail
cd "$(dirname "$0")/../.."
source tests/netlist/prepare.sh

MODE=normal
if [ "${1:-}" = "--negative" ]; then
    MODE=negative
    shift
fi
SOURCE=${1:-${NETLIST_DB:-$DEFAULT_DATABASE}}
WORK=${NETLIST_WORK:-build/netlist}/scan_shift
SIMULATOR=${SCAN_SIMULATOR:-icarus}
TIME_LIMIT=${SCAN_TIME_LIMIT:-1800}

# Trace the chains of a netlist
# Usage: trace NETLIST DIRECTORY
trace() {
    echo "== chains of $1"
    python3 tests/netlist/scan_chains.py "$1" --models $MODELS \
        --expected "$2/chains.hex" --elements "$2/chains.txt" | tee "$2/chains.log"
}

# Build the testbench around a netlist
# Usage: build NETLIST DIRECTORY
build() {
    local start=$SECONDS
    echo "== build with $SIMULATOR"
    if [ "$SIMULATOR" = verilator ]; then
        verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -Itests/netlist --top-module scan_shift_tb --Mdir "$2/obj" -o sim \
            $MODELS "$1" tests/netlist/scan_shift_tb.sv > "$2/build.log" 2>&1 \
            || { tail -30 "$2/build.log"; echo "FAIL build"; return 1; }
    else
        iverilog -g2012 -I tests/netlist -s scan_shift_tb -o "$2/sim.vvp" \
            $MODELS "$1" tests/netlist/scan_shift_tb.sv > "$2/build.log" 2>&1 \
            || { tail -30 "$2/build.log"; echo "FAIL build"; return 1; }
    fi
    echo "   built in $((SECONDS - start)) s"
}

# Run the testbench and keep its log
# Usage: run DIRECTORY CHAINS LOG [PLUSARG ...]
run() {
    local directory=$1
    local chains=$2
    local log=$3
    shift 3
    local start=$SECONDS
    local command=(vvp -n "$directory/sim.vvp")
    if [ "$SIMULATOR" = verilator ]; then
        command=("$directory/obj/sim" +verilator+quiet)
    fi
    echo "== run $* (limit $TIME_LIMIT s)"
    timeout "$TIME_LIMIT" "${command[@]}" +chains="$chains" "$@" 2>&1 | grep --line-buffered -v '^warning' | tee "$log" || true
    echo "   ran in $((SECONDS - start)) s"
    grep -q '^PASS scan_shift' "$log" && ! grep -q '^FAIL' "$log"
}

mkdir -p "$WORK"
prepare_netlist "$SOURCE" "$WORK"
prepare_models "$WORK"

if [ "$MODE" = normal ]; then
    if ! trace "$WORK/netlist.v" "$WORK"; then
        echo "FAIL scan_shift: chains not traced"
        exit 1
    fi
    build "$WORK/netlist.v" "$WORK"
    if run "$WORK" "$WORK/chains.hex" "$WORK/run.log"; then
        echo "PASS scan_shift"
    else
        echo "FAIL scan_shift"
        exit 1
    fi
    exit 0
fi

# Negative runs on a netlist that passes the tracer
status=0
trace "$WORK/netlist.v" "$WORK" > /dev/null || { echo "FAIL negative runs need chains that trace"; exit 1; }
build "$WORK/netlist.v" "$WORK"

# Expect a chain 4 flops longer than traced
if run "$WORK" "$WORK/chains.hex" "$WORK/wrong_length.log" +wrong_chain=3 +wrong_length=4; then
    echo "NEGATIVE NOT SEEN: a wrong expected length passed"
    status=1
else
    echo "NEGATIVE SEEN: a wrong expected length fails"
fi

# Float the SI pin of the middle flop of chain 5
mkdir -p "$WORK/cut"
length=$(sed -n '6p' "$WORK/chains.hex" | cut -d' ' -f1)
python3 tests/netlist/edit_netlist.py "$WORK/netlist.v" "$WORK/cut/netlist.v" --models $MODELS \
    --chain-flop "$WORK/chains.txt" 5 $((16#$length / 2))
if trace "$WORK/cut/netlist.v" "$WORK/cut"; then
    echo "NEGATIVE NOT SEEN: the tracer passed a cut chain"
    status=1
else
    echo "NEGATIVE SEEN: the tracer fails on a cut chain"
fi
build "$WORK/cut/netlist.v" "$WORK/cut"
if run "$WORK/cut" "$WORK/chains.hex" "$WORK/cut/run.log"; then
    echo "NEGATIVE NOT SEEN: a cut chain shifted as traced before the cut"
    status=1
else
    echo "NEGATIVE SEEN: a cut chain fails the shift"
fi
exit $status
