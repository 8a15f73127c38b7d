#!/bin/bash
# Bad-input runs of the hand-off view checks

set -u
if [ $# -ne 2 ]; then
    echo "usage: flow/checks/bad_inputs/handoff_views.sh HANDOFF_OUT WORK_DIR (from the project's root)" >&2
    exit 2
fi
views=$1
work=$2
mkdir -p "$work"
status=0
check="python3 flow/handoff/check_views.py"
facts=$views/facts

# Judge one case
# A case passes when its item passes on the built view and fails on the doctored copy.
run_case() {
    local name=$1 item=$2 clean_args=$3 bad_args=$4
    echo "bad_inputs: $name ($(date +%H:%M:%S))"
    local clean bad
    clean=$($check $clean_args | grep -E "(PASS|FAIL) $item:")
    bad=$($check $bad_args | grep -E "(PASS|FAIL) $item:")
    echo "  clean: $clean"
    echo "  bad:   $bad"
    if [[ $clean == *" PASS "* && $bad == *" FAIL "* ]]; then
        echo "bad_inputs: PASS $name: $item passes on the built view and fails on the doctored one"
    else
        echo "bad_inputs: FAIL $name: $item did not go from PASS to FAIL"
        status=1
    fi
}

# Move one size report pin by one M5 track
lef=$views/lef/entropy_encoder.lef
awk '/^  PIN size_report_valid$/ {pin = 1} pin && /^ *RECT / && !done {$2 += 0.048; $4 += 0.048; done = 1; print "        " $0; next} {print}' \
    "$lef" > "$work/lef_pin_moved.lef"
run_case lef_pin_moved lef/pins "lef $lef $facts/layout.json" "lef $work/lef_pin_moved.lef $facts/layout.json"

# Shrink the abstract by one row
awk '/^  SIZE / {$4 -= 0.27; print "  " $0; next} {print}' "$lef" > "$work/lef_size.lef"
run_case lef_size lef/size "lef $lef $facts/layout.json" "lef $work/lef_size.lef $facts/layout.json"

# Open M5 over the notch
awk '/^    LAYER M5 ;/ {skip = 2} skip {skip--; next} {print}' "$lef" > "$work/lef_notch_open.lef"
run_case lef_notch_open lef/notch "lef $lef $facts/layout.json" "lef $work/lef_notch_open.lef $facts/layout.json"

# Hand the slow model over as the fast one
# This is the known trap of a session that loads both corners.
ports=$facts/entropy_encoder_func_FF_ports.json
sdc=$facts/entropy_encoder_func_FF.sdc
for item in liberty/setup liberty/hold liberty/clock_to_output; do
    run_case "liberty_slow_as_fast ($item)" "$item" \
        "liberty $views/lib/entropy_encoder_func_FF.lib $ports $sdc" \
        "liberty $views/lib/entropy_encoder_func_SS.lib $ports $sdc"
done

# Check the delivered slow model, which carries the derates, as the written one
ports=$facts/entropy_encoder_func_SS_ports.json
sdc=$facts/entropy_encoder_func_SS.sdc
for item in model/setup model/hold model/clock_to_output; do
    run_case "model_derated_twice ($item)" "$item" \
        "liberty --reference plain $facts/entropy_encoder_func_SS_written.lib $ports $sdc" \
        "liberty --reference plain $views/lib/entropy_encoder_func_SS.lib $ports $sdc"
done

# Time the slow model with the driving cells of the SDC view
{ cat "$sdc"; grep "^set_driving_cell" "$views/sdc/func.sdc"; } > "$work/model_driving_cell.sdc"
run_case model_driving_cell model/driving_cell \
    "liberty --reference plain $facts/entropy_encoder_func_SS_written.lib $ports $sdc" \
    "liberty --reference plain $facts/entropy_encoder_func_SS_written.lib $ports $work/model_driving_cell.sdc"

# Add 6 ps to one port's setup in the slow model
lib=$views/lib/entropy_encoder_func_SS.lib
python3 - "$lib" "$work/liberty_one_port.lib" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
start = text.index('pin("payload_tready")')
match = re.compile(r'timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\)').search(text, start)
value = float(match.group(1))
text = text[:match.start(1)] + f"{value + 6.0:.5f}" + text[match.end(1):]
fall = re.compile(r'fall_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\)').search(text, match.end(1))
value = float(fall.group(1))
text = text[:fall.start(1)] + f"{value + 6.0:.5f}" + text[fall.end(1):]
open(sys.argv[2], "w").write(text)
EOF
run_case liberty_one_port liberty/setup \
    "liberty $lib $facts/entropy_encoder_func_SS_ports.json $facts/entropy_encoder_func_SS.sdc" \
    "liberty $work/liberty_one_port.lib $facts/entropy_encoder_func_SS_ports.json $facts/entropy_encoder_func_SS.sdc"

# Drop one instance from each netlist
verilog=$views/verilog/entropy_encoder.v
awk '/^ *(BUF|INV)x[0-9a-z]*_ASAP7_75t_[A-Z]+ / && !done {skip = 1; done = 1} skip {if ($0 ~ /\);$/) skip = 0; next} {print}' \
    "$verilog" > "$work/netlist_dropped.v"
run_case netlist_dropped netlist/logical "netlist $verilog $facts/layout.json" "netlist $work/netlist_dropped.v $facts/layout.json"
physical=$views/verilog/entropy_encoder_physical.v
awk '/^ *FILLER/ && !done {skip = 1; done = 1} skip {if ($0 ~ /\);$/) skip = 0; next} {print}' \
    "$physical" > "$work/netlist_physical_dropped.v"
run_case netlist_physical_dropped netlist/physical "netlist --physical $physical $facts/layout.json" \
    "netlist --physical $work/netlist_physical_dropped.v $facts/layout.json"

# Drop one net from the slow SPEF
spef=$views/spef/entropy_encoder_SS.spef
awk '/^\*D_NET/ && !done {skip = 1; done = 1} skip {if ($0 ~ /^\*END/) skip = 0; next} {print}' "$spef" > "$work/spef_dropped.spef"
run_case spef_dropped spef/SS "spef --corner SS $spef $facts/spef.json" "spef --corner SS $work/spef_dropped.spef $facts/spef.json"

exit $status
