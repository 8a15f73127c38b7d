#!/bin/bash
# Register port at power-up, from forced start states
set -euo pipefail
cd "$(dirname "$0")/../../.."

BUILD=${BUILD:-build/unit_power_up}
HERE=tests/unit/power_up
STARTS=${STARTS:-16}
mkdir -p "$BUILD"

# Build the top-level testbench under the wrapper that forces the start state
echo "power_up: building with Verilator"
read -r -a rtl <<< "$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")"
read -r -a bench <<< "$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    --top-module power_up_tb --Mdir "$BUILD/obj" -o power_up_tb \
    tests/unit/shared/clock_mux_cells.v \
    tests/unit/shared/fakeram7_256x32.v \
    tests/unit/encoder_lane/models/ICGx2_ASAP7_75t_L.v \
    tests/unit/encoder_lane/models/fakeram_256x128.v \
    rtl/macro_models/fakeregfile_128x64.v \
    rtl/macro_models/fakeregfile_64x64.v \
    "${rtl[@]}" "${bench[@]}" "$HERE/power_up_tb.sv" > "$BUILD/verilator.log" 2>&1 || { tail -n 40 "$BUILD/verilator.log"; exit 1; }

# Run the fixed start states 0 to 5 and random ones after them
failed=0
for start in $(seq 0 $((STARTS - 1))); do
    "$BUILD/obj/power_up_tb" +verilator+quiet +verilator+seed+1 +test=power_up +start="$start" +period_ns=1.111 \
        > "$BUILD/start_$start.log" 2>&1 || true
    grep "^power_up: start" "$BUILD/start_$start.log" || true
    grep "^ERROR" "$BUILD/start_$start.log" | grep -v "cfg_clk_out edge" | head -n 2 || true
    grep "^ERROR.*cfg_clk_out edge" "$BUILD/start_$start.log" | head -n 3 || true
    grep "case power_up_register_port" "$BUILD/start_$start.log" || true
    if ! grep -q "^BENCH PASS" "$BUILD/start_$start.log" || grep -q "BENCH FAIL" "$BUILD/start_$start.log"; then
        echo "power_up: start $start FAIL"
        failed=$((failed + 1))
    else
        echo "power_up: start $start PASS"
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "FAIL power_up: $failed of $STARTS start states"
    exit 1
fi
echo "PASS power_up: $STARTS start states"
