#!/bin/bash
# Netlist outputs after reset, in four-state simulation
# Usage: reset_x.sh [--negative] [DATABASE.odb | NETLIST.v] [+PLUSARG ...]
# The database defaults to NETLIST_DB, else the final one of the flow. Plusargs go to the
# testbench (+reset_cycles=N, +run_cycles=N). With --negative, a netlist whose payload_tvalid
# flop takes a floating D is run instead, and it must fail.
set -euo pipefail
cd "$(dirname "$0")/../.."
source tests/netlist/prepare.sh

MODE=normal
if [ "${1:-}" = "--negative" ]; then
    MODE=negative
    shift
fi
SOURCE=${NETLIST_DB:-$DEFAULT_DATABASE}
if [ $# -gt 0 ] && [ "${1:0:1}" != "+" ]; then
    SOURCE=$1
    shift
fi
WORK=${NETLIST_WORK:-build/netlist}/reset_x
TIME_LIMIT=${RESET_TIME_LIMIT:-600}

mkdir -p "$WORK"
prepare_netlist "$SOURCE" "$WORK"
prepare_models "$WORK"
netlist=$WORK/netlist.v
if [ "$MODE" = negative ]; then
    python3 tests/netlist/edit_netlist.py "$netlist" "$WORK/floating.v" --models $MODELS --flop-behind payload_tvalid
    netlist=$WORK/floating.v
fi

# Build with Icarus
start=$SECONDS
echo "== build with Icarus"
iverilog -g2012 -I tests/netlist -s reset_x_tb -o "$WORK/sim.vvp" $MODELS "$netlist" tests/netlist/reset_x_tb.sv \
    > "$WORK/build.log" 2>&1 || { tail -30 "$WORK/build.log"; echo "FAIL reset_x: build"; exit 1; }
echo "   built in $((SECONDS - start)) s"

# Run, with a time limit
start=$SECONDS
echo "== run $* (limit $TIME_LIMIT s)"
timeout "$TIME_LIMIT" vvp -n "$WORK/sim.vvp" "$@" 2>&1 | grep --line-buffered -v '^warning' | tee "$WORK/run.log" || true
echo "   ran in $((SECONDS - start)) s"
passed=0
if grep -q '^PASS reset_x' "$WORK/run.log" && ! grep -q '^FAIL' "$WORK/run.log"; then
    passed=1
fi

# Find the source of the first unknown control output
first=$(grep -m1 '^FAIL cycle' "$WORK/run.log" || true)
if [ -n "$first" ]; then
    cycle=$(echo "$first" | sed -n 's/^FAIL cycle \([0-9]*\) .*/\1/p')
    time=$(echo "$first" | sed -n 's/.*(\([0-9]*\) ps).*/\1/p')
    name=$(echo "$first" | sed -n 's/.*: \([][a-z0-9_]*\) is .*/\1/p')
    if [ -n "$name" ]; then
        echo "== source of the unknown $name at cycle $cycle"
        vvp -n "$WORK/sim.vvp" "$@" +run_cycles=$((cycle + 1)) +dump="$WORK/unknown.vcd" \
            > "$WORK/dump.log" 2>&1 || true
        release=$(sed -n 's/^reset_x: resets released at \([0-9]*\) ps.*/\1/p' "$WORK/run.log")
        # Report a trace that stops, since it only explains a failure already counted
        if ! python3 tests/netlist/trace_unknown.py "$netlist" "$WORK/unknown.vcd" "$name" "$time" \
            --models $MODELS --reset "${release:-0}" --steps 40 > "$WORK/source.log" 2>&1; then
            echo "reset_x: the trace of the unknown value stopped (read a flat netlist; see $WORK/source.log)"
        fi
        cat "$WORK/source.log"
    fi
fi

# Start every flop at 0, then at 1
# Both runs must be free of unknown values, which then come only from macros or floating
# nets, and must agree at every cycle. A difference is state that the resets leave out;
# an unknown value above that is absent here comes from pessimism of the gate models.
agreed=1
for level in 0 1; do
    echo "== run with every flop starting at $level"
    timeout "$TIME_LIMIT" vvp -n "$WORK/sim.vvp" "$@" +state_init=$level +trace="$WORK/start$level.trace" 2>&1 \
        | grep -v '^warning' > "$WORK/start$level.log" || true
    grep -E '^(PASS|FAIL) reset_x|^reset_x: every' "$WORK/start$level.log" || true
    grep -m5 '^FAIL cycle' "$WORK/start$level.log" || true
    if ! grep -q '^PASS reset_x' "$WORK/start$level.log" || grep -q '^FAIL' "$WORK/start$level.log"; then
        agreed=0
    fi
done
if cmp -s "$WORK/start0.trace" "$WORK/start1.trace" && [ -s "$WORK/start0.trace" ]; then
    echo "reset_x: outputs of the 0 and 1 starts agree at every cycle"
else
    agreed=0
    echo "reset_x: FAIL outputs of the 0 and 1 starts differ, first at cycle (cycle controls tready rdata tdata):"
    diff "$WORK/start0.trace" "$WORK/start1.trace" | head -4 || true
fi

# The floating flop must show in the unknown-start run and in the 0 and 1 starts
if [ "$MODE" = negative ]; then
    if [ $agreed = 1 ] || ! grep -q '^FAIL cycle.*payload_tvalid is' "$WORK/run.log"; then
        echo "NEGATIVE NOT SEEN: a floating payload_tvalid flop passed"
        exit 1
    fi
    echo "NEGATIVE SEEN: a floating payload_tvalid flop fails"
    exit 0
fi
if [ $passed = 1 ] && [ $agreed = 1 ]; then
    echo "PASS reset_x"
else
    echo "FAIL reset_x: unknown-start run $([ $passed = 1 ] && echo passed || echo failed)," \
        "0 and 1 starts $([ $agreed = 1 ] && echo agree || echo "differ or hold unknown values")"
    exit 1
fi
