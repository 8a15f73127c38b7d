#!/bin/bash
# Bring-up from an unknown start, in four states
# Run with the argument negative to build from the register clock divider of d0f56a8, which must fail.
set -euo pipefail
cd "$(dirname "$0")/../../.."

BUILD=build/unit_reset_x
HERE=tests/unit/reset_x
MODE=${1:-normal}
TIME_LIMIT=${TIME_LIMIT:-60}
MODELS=(
    rtl/macro_models/fakeregfile_128x64.v
    rtl/macro_models/fakeregfile_64x64.v
    tests/unit/shared/fakeram7_256x32.v
    tests/unit/encoder_lane/models/fakeram_256x128.v
    tests/unit/encoder_lane/models/ICGx2_ASAP7_75t_L.v
    tests/unit/shared/clock_mux_cells.v
)
MACROS=(fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32 fakeram_256x128
    ICGx2_ASAP7_75t_L INVx1_ASAP7_75t_L AO22x2_ASAP7_75t_L)

case "$MODE" in
    normal) WORK=$BUILD/normal ;;
    negative) WORK=$BUILD/negative ;;
    *) echo "FAIL reset_x_rtl: unknown mode $MODE"; exit 1 ;;
esac
rm -rf "$WORK"
mkdir -p "$WORK"
read -r -a rtl <<< "$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")"
if [ "${#rtl[@]}" -eq 0 ]; then
    echo "FAIL reset_x_rtl: no RTL files in design.json"
    exit 1
fi

# Swap in the older clock_reset for the negative run
if [ "$MODE" = negative ]; then
    mkdir -p "$WORK/rtl"
    cp "${rtl[@]}" "$WORK/rtl/"
    git show d0f56a8:rtl/clock_reset.sv > "$WORK/rtl/clock_reset.sv"
    echo "reset_x_rtl: negative run, rtl/clock_reset.sv from d0f56a8"
    rtl=("${rtl[@]/#rtl\//$WORK/rtl/}")
fi

# Flatten the RTL with Yosys
# The models stay black boxes, so that Icarus runs them from their own files. A plain
# blackbox pass comes too late, since read_slang has already flattened them into the top.
start=$SECONDS
echo "reset_x_rtl: flattening the RTL with Yosys"
blackboxes=()
for macro in "${MACROS[@]}"; do
    blackboxes+=(--blackboxed-module "$macro")
done
yosys -q -l "$WORK/yosys.log" -p "read_slang --threads 2 ${MODELS[*]} ${rtl[*]} --top entropy_encoder ${blackboxes[*]};
    hierarchy -top entropy_encoder; proc; bwmuxmap; opt_clean; write_verilog -noattr $WORK/rtl_flat.v" \
    > "$WORK/yosys.out" 2>&1 || { tail -n 30 "$WORK/yosys.out"; echo "FAIL reset_x_rtl: Yosys"; exit 1; }
echo "   flattened in $((SECONDS - start)) s"

# Build with Icarus
start=$SECONDS
echo "reset_x_rtl: building with Icarus"
iverilog -g2012 -I tests/netlist -s reset_x_rtl_tb -o "$WORK/sim.vvp" \
    "$HERE/reset_x_rtl_tb.sv" "${MODELS[@]}" "$WORK/rtl_flat.v" \
    > "$WORK/iverilog.log" 2>&1 || { tail -n 30 "$WORK/iverilog.log"; echo "FAIL reset_x_rtl: Icarus build"; exit 1; }
echo "   built in $((SECONDS - start)) s"

# Run with a time limit
start=$SECONDS
echo "reset_x_rtl: running (limit $TIME_LIMIT s)"
status=0
timeout "$TIME_LIMIT" vvp -n "$WORK/sim.vvp" 2>&1 | tee "$WORK/run.log" || status=$?
echo "   ran in $((SECONDS - start)) s"
if [ $status -eq 124 ]; then
    echo "FAIL reset_x_rtl: time limit of $TIME_LIMIT s reached"
elif [ $status -ne 0 ]; then
    echo "FAIL reset_x_rtl: vvp exited with $status"
fi
passed=0
if [ $status -eq 0 ] && grep -q '^PASS reset_x_rtl' "$WORK/run.log" && ! grep -q '^FAIL' "$WORK/run.log"; then
    passed=1
fi

# Expect the older divider to leave cfg_clk_out unknown
if [ "$MODE" = negative ]; then
    if [ $passed = 0 ] && [ $status -eq 0 ] && grep -q '^FAIL reset_x_rtl' "$WORK/run.log" \
        && grep -q '^FAIL cycle .*: cfg_clk_out is' "$WORK/run.log"; then
        echo "NEGATIVE SEEN: the divider of d0f56a8 fails from an unknown start"
        exit 0
    fi
    echo "NEGATIVE NOT SEEN: the divider of d0f56a8 did not fail as expected"
    exit 1
fi
if [ $passed = 0 ]; then
    grep -q '^PASS reset_x_rtl' "$WORK/run.log" || echo "FAIL reset_x_rtl: no PASS line"
    exit 1
fi
