#!/bin/bash
# Shared unit testbenches
# Run with the argument negative to break each check once and see it fail.
set -euo pipefail
cd "$(dirname "$0")/../../.."

BUILD=build/unit_shared
RTL=rtl
HERE=tests/unit/shared
MODE=${1:-normal}
mkdir -p "$BUILD"

# Build one testbench with Verilator
build() {
    local name=$1
    shift
    echo "== build $name"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
        -y rtl --top-module "$name" --Mdir "$BUILD/$name" -o "$name" "$@" \
        > "$BUILD/$name.build.log" 2>&1 || { cat "$BUILD/$name.build.log"; exit 1; }
}

# Run a built testbench and keep its log
run() {
    local name=$1
    shift
    echo "== run $name $*"
    "$BUILD/$name/$name" +verilator+quiet "$@" | tee "$BUILD/$name.log"
    grep -q '^PASS' "$BUILD/$name.log" && ! grep -q 'FAIL' "$BUILD/$name.log"
}

# Break each check once and expect the run to fail
break_each() {
    local name=$1
    shift
    local checks
    checks=$("$BUILD/$name/$name" +verilator+quiet "$@" +list_checks | sed -n 's/^CHECK //p')
    for check in $checks; do
        "$BUILD/$name/$name" +verilator+quiet "$@" +break="$check" > "$BUILD/$name.break.log" 2>&1 || true
        if grep -q "^FAIL" "$BUILD/$name.break.log"; then
            echo "   $name: check $check fails when its expectation is wrong"
        else
            echo "   $name: check $check did NOT fail when its expectation is wrong"
            return 1
        fi
    done
}

build clock_reset_tb $HERE/clock_reset_tb.sv $RTL/clock_reset.sv $HERE/clock_mux_cells.v $RTL/clock_mux.sv $RTL/synchronizer.sv
if [ "$MODE" = negative ]; then
    break_each clock_reset_tb +seed=1
else
    run clock_reset_tb +seed=1
    run clock_reset_tb +seed=7
fi

build config_registers_tb $HERE/config_registers_tb.sv $RTL/config_registers.sv $RTL/clock_reset.sv \
    $HERE/clock_mux_cells.v $RTL/clock_mux.sv $RTL/synchronizer.sv
if [ "$MODE" = negative ]; then
    break_each config_registers_tb +seed=1
else
    run config_registers_tb +seed=1
    run config_registers_tb +seed=5
fi

for lanes in 4 3; do
    build payload_arbiter_tb -GLANES=$lanes $HERE/payload_arbiter_tb.sv $RTL/payload_arbiter.sv $RTL/skid_buffer.sv
    if [ "$MODE" = negative ]; then
        [ $lanes = 4 ] && break_each payload_arbiter_tb +seed=1
    else
        run payload_arbiter_tb +seed=1
        run payload_arbiter_tb +seed=3
    fi
done

echo "== cases from the reference model"
python3 $HERE/make_size_cases.py $BUILD/size_cases 1
build size_unit_tb $HERE/size_unit_tb.sv $HERE/fakeram7_256x32.v $RTL/size_unit.sv $RTL/size_msb_bins.sv \
    $RTL/size_ram.sv $RTL/histogram_ram.sv $RTL/macro_models/fakeregfile_64x64.v $RTL/table_builder.sv \
    $RTL/bit_packer.sv
if [ "$MODE" = negative ]; then
    break_each size_unit_tb +seed=1
else
    run size_unit_tb +seed=1
    run size_unit_tb +seed=2 +fast
fi

echo "PASS shared units"
