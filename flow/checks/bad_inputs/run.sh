#!/bin/bash
# Bad-input runs of the clock and design checks

set -u
if [ $# -ne 3 ]; then
    echo "usage: flow/checks/bad_inputs/run.sh WORK_DIR CTS_ODB ROUTED_ODB (from the project's root)" >&2
    exit 2
fi
work=$1
cts=$2
routed=$3
results=${FLOW_RESULTS:-build/flow/results/asap7/entropy_encoder/base}
mkdir -p "$work"
status=0

# Run a check and keep its log
run_check() {
    local check=$1 database=$2 log=$3
    case $check in
        clock) CHECK_ODB=$database CHECK_CORNER=slow CHECK_MODE=func CHECK_OUT=$work/reports \
            openroad -exit -no_init -no_splash -threads 3 flow/checks/clock_check.tcl >"$log" 2>&1 ;;
        design) FLOW_RESULTS=$results CHECK_ODB=$database \
            openroad -exit -no_init -no_splash flow/checks/design_check.tcl >"$log" 2>&1 ;;
    esac
}

# Judge one case
# A case passes when its item passes on the clean database and fails on the damaged copy.
# A generator that writes a list of nets next to its database limits the check to them.
run_case() {
    local name=$1 input=$2 check=$3 item=$4
    local clean_log=$work/clean_${check}_$(basename "$input" .odb).log
    echo "bad_inputs: $name ($(date +%H:%M:%S))"
    rm -f "$work/$name.odb.nets" "$work/${name}_clean.odb"
    unset CHECK_TRUNK_NETS
    if ! CASE_IN=$input CASE_OUT=$work/$name.odb openroad -exit -no_init -no_splash \
        flow/checks/bad_inputs/$name.tcl >"$work/$name.make.log" 2>&1; then
        echo "bad_inputs: FAIL $name: the generator failed, see $work/$name.make.log"
        status=1
        return
    fi
    grep "^$name:" "$work/$name.make.log"
    # A generator that writes a clean copy of its own (NAME_clean.odb) is judged against it
    if [ -f "$work/${name}_clean.odb" ]; then
        input=$work/${name}_clean.odb
        clean_log=$work/clean_$name.log
        rm -f "$clean_log"
    fi
    if [ -f "$work/$name.odb.nets" ]; then
        export CHECK_TRUNK_NETS="$(cat "$work/$name.odb.nets")"
        clean_log=$work/clean_$name.log
        rm -f "$clean_log"
    fi
    if [ ! -f "$clean_log" ]; then
        run_check "$check" "$input" "$clean_log"
    fi
    run_check "$check" "$work/$name.odb" "$work/$name.log"
    local clean bad
    clean=$(grep -E "(PASS|FAIL) ([a-z_]+/)*$item:" "$clean_log")
    bad=$(grep -E "(PASS|FAIL) ([a-z_]+/)*$item:" "$work/$name.log")
    echo "  clean: $clean"
    echo "  bad:   $bad"
    if [[ $clean == *" PASS "* && $bad == *" FAIL "* ]]; then
        echo "bad_inputs: PASS $name: $item passes on the clean database and fails on the damaged one"
    else
        echo "bad_inputs: FAIL $name: $item did not go from PASS to FAIL"
        status=1
    fi
}

run_case weak_clock_buffer "$cts" clock slew
run_case sink_on_root "$cts" clock core_clk/skew
run_case trunk_on_m3 "$routed" clock trunk_layers
run_case trunk_step_down "$routed" clock trunk_layers
run_case slvt_heavy "$cts" design vt_mix
exit $status
