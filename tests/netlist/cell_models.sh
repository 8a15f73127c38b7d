#!/bin/bash
# Standard-cell models from Liberty
# Usage: cell_models.sh OUTPUT.v
set -euo pipefail

output=$1
work=$(dirname "$output")/liberty
liberty_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$work"

# Unpack the typical Liberty files of every threshold flavor
echo "cell models: Liberty files from $liberty_dir"
reads=""
for flavor in LVT RVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        source_file=$(ls "$liberty_dir"/asap7sc7p5t_${group}_${flavor}_TT_nldm_2*.lib* | head -1)
        zcat -f "$source_file" > "$work/${group}_${flavor}.lib"
        reads="$reads read_liberty -ignore_miss_func $work/${group}_${flavor}.lib;"
    done
done

# Build the behavioural cells
TMPDIR=/tmp yosys -q -l "$work/yosys.log" -p "$reads opt_clean -purge; write_verilog -noattr $work/liberty_cells.v"

# Delay every flop output by 0.1 ns
# The netlist has zero-delay clock buffers, so a flop on a deeper branch of the clock
# tree would otherwise capture the new value of a flop on a shallower branch.
# Start flops and latches at 0 or 1 with +state_init=0 or 1, else unknown
{
    echo '`timescale 1ns/1ps'
    start='  integer state_init;\n  initial if ($value$plusargs("state_init=%d", state_init)) \1 = state_init[0];'
    sed -e '/^ *assign /!s/ <= / <= #0.1 /' -e "s/^  reg \\(QN\\?\\);\$/  reg \\1;\\n$start/" \
        "$work/liberty_cells.v"
} > "$output.new"
flops=$(grep -c 'always @(\(pos\|neg\)edge' "$output.new")
if grep -v '^ *assign ' "$output.new" | grep ' <= ' | grep -qv ' <= #0.1 '; then
    echo "cell models: FAIL a flop output without delay"
    exit 1
fi

# Write the clock gates that read_liberty skips
# Each is a latch open while CLK is low, holding ENA or SE, and an AND with CLK.
skipped=$(sed -n 's/^Ignoring cell \([^ ]*\) with missing function.*/\1/p' "$work/yosys.log" | sort -u)
for cell in $skipped; do
    kind=$(grep -h -A3 "cell ($cell)" "$work"/SEQ_*.lib | sed -n 's/.*clock_gating_integrated_cell : *\([a-z_]*\).*/\1/p')
    if [ "$kind" != latch_posedge_precontrol ]; then
        echo "cell models: FAIL no model for $cell"
        exit 1
    fi
    cat >> "$output.new" <<EOF
module $cell (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latch;
  always @*
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
done
mv "$output.new" "$output"
latches=$(grep -c 'always @\*$' "$work/liberty_cells.v")
echo "cell models: $(grep -c '^module' "$output") cells, $flops flop and $latches latch models from Liberty," \
    "$(echo $skipped | wc -w) clock gates written"
