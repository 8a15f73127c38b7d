#!/usr/bin/env bash
# Table builder unit test

set -euo pipefail

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=$ROOT/build/unit_table_builder
SOURCES="$ROOT/rtl/table_builder_buckets.sv $ROOT/rtl/table_builder_large.sv $ROOT/rtl/table_builder_queue.sv
         $ROOT/rtl/table_builder_lengths.sv $ROOT/rtl/table_builder.sv"
# Flip one expected word with --corrupt to see the check fail
CORRUPT=""
if [ "${1:-}" = "--corrupt" ]; then
    CORRUPT="--corrupt"
fi
mkdir -p "$BUILD"

status=0
for contexts in 3 2; do
    echo "== CONTEXTS=$contexts: vectors"
    python3 "$HERE/make_vectors.py" --contexts $contexts $CORRUPT --output "$BUILD/vectors$contexts.hex"

    echo "== CONTEXTS=$contexts: lint and build"
    verilator --lint-only -Wall -GCONTEXTS=$contexts --top-module table_builder $SOURCES
    verilator --binary --timing -j 4 -Wno-INITIALDLY \
        -GCONTEXTS=$contexts --top-module tb_table_builder \
        --Mdir "$BUILD/obj$contexts" -o sim \
        $SOURCES "$HERE/tb_table_builder.sv" > "$BUILD/build$contexts.log" 2>&1 \
        || { cat "$BUILD/build$contexts.log"; exit 1; }

    echo "== CONTEXTS=$contexts: run"
    "$BUILD/obj$contexts/sim" +vectors="$BUILD/vectors$contexts.hex" +names="$BUILD/vectors$contexts.txt" \
        | tee "$BUILD/run$contexts.log"
    if ! grep -qx PASS "$BUILD/run$contexts.log"; then
        status=1
    fi
done

if [ $status -eq 0 ]; then
    echo "table builder unit test: PASS"
else
    echo "table builder unit test: FAIL"
fi
exit $status
