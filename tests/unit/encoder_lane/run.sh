#!/bin/bash
# Encoder lane unit test
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${BUILD:-$root/build/unit_encoder_lane}"
seed="${SEED:-1}"
mkdir -p "$build"

echo "encoder_lane: generating cases (seed $seed)"
python3 "$here/make_cases.py" "$build/cases" --seed "$seed" > "$build/cases.log"
tail -n 1 "$build/cases.log"

echo "encoder_lane: building with Verilator"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    --top-module tb_encoder_lane --Mdir "$build/obj" -o tb_encoder_lane \
    "$here/models/ICGx2_ASAP7_75t_L.v" \
    "$here/models/fakeram_256x128.v" \
    "$root/rtl/macro_models/fakeregfile_128x64.v" \
    "$root/rtl/macro_models/fakeregfile_64x64.v" \
    "$root/rtl/clock_gate.sv" \
    "$root/rtl/histogram_ram.sv" \
    "$root/rtl/symbol_ram.sv" \
    "$root"/rtl/table_builder*.sv \
    "$root/rtl/coefficient_input.sv" \
    "$root/rtl/run_length_coder.sv" \
    "$root/rtl/symbol_writer.sv" \
    "$root/rtl/bin_updater.sv" \
    "$root/rtl/histogram_unit.sv" \
    "$root/rtl/second_pass.sv" \
    "$root/rtl/bit_packer.sv" \
    "$root/rtl/packed_store.sv" \
    "$root/rtl/table_assembler.sv" \
    "$root/rtl/lane_output.sv" \
    "$root/rtl/encoder_lane.sv" \
    "$here/tb_encoder_lane.sv" > "$build/verilator.log" 2>&1 || { tail -n 40 "$build/verilator.log"; exit 1; }

echo "encoder_lane: running"
"$build/obj/tb_encoder_lane" +cases="$build/cases" +verilator+seed+"$seed" | tee "$build/run.log"
grep -q "^PASS" "$build/run.log"

# Repeat small tiles in four states, where unknown outputs show
# Seed 12 also runs, since its cases made Icarus 13 loop without advancing time
# on a bench construct that Verilator runs clean.
iverilog -g2012 -o "$build/tb_encoder_lane.vvp" -s tb_encoder_lane \
    "$here/models/ICGx2_ASAP7_75t_L.v" \
    "$here/models/fakeram_256x128.v" \
    "$root/rtl/macro_models/fakeregfile_128x64.v" \
    "$root/rtl/macro_models/fakeregfile_64x64.v" \
    "$root/rtl/clock_gate.sv" \
    "$root/rtl/histogram_ram.sv" \
    "$root/rtl/symbol_ram.sv" \
    "$root"/rtl/table_builder*.sv \
    "$root/rtl/coefficient_input.sv" \
    "$root/rtl/run_length_coder.sv" \
    "$root/rtl/symbol_writer.sv" \
    "$root/rtl/bin_updater.sv" \
    "$root/rtl/histogram_unit.sv" \
    "$root/rtl/second_pass.sv" \
    "$root/rtl/bit_packer.sv" \
    "$root/rtl/packed_store.sv" \
    "$root/rtl/table_assembler.sv" \
    "$root/rtl/lane_output.sv" \
    "$root/rtl/encoder_lane.sv" \
    "$here/tb_encoder_lane.sv" > "$build/iverilog.log" 2>&1 || { grep -v sorry "$build/iverilog.log" | tail -n 20; exit 1; }
for short_seed in $(echo "$seed 12" | tr ' ' '\n' | sort -un); do
    echo "encoder_lane: four-state run with Icarus (seed $short_seed)"
    python3 "$here/make_cases.py" "$build/cases_short_$short_seed" --seed "$short_seed" --short > "$build/cases_short.log"
    timeout 600 vvp -n "$build/tb_encoder_lane.vvp" +cases="$build/cases_short_$short_seed" \
        | tee "$build/run_four_state_$short_seed.log" | grep -E "ERROR|PASS|FAIL" || true
    grep -q "^PASS" "$build/run_four_state_$short_seed.log"
done
