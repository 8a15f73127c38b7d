#!/bin/bash
# Detailed route twice on mac3, then with the ECO's retries
set -u
case_dir=$(cd "$(dirname "$0")" && pwd)
eco_procs=$(cd "$case_dir/../../.." && pwd)/flow/scripts/eco_procs.tcl
usage="usage: $0 [--reuse BUILD_FOLDER] [--rounds N] [FOLDER]"
reuse=""
rounds=3
while [ $# -gt 0 ]; do
  case "$1" in
    --reuse) reuse=${2:?$usage}; shift 2 ;;
    --rounds) rounds=${2:?$usage}; shift 2 ;;
    -*) echo "$usage"; exit 2 ;;
    *) break ;;
  esac
done
work=$(mkdir -p "${1:-/tmp/drt_reroute}" && cd "${1:-/tmp/drt_reroute}" && pwd)
: "${FLOW_HOME:?FLOW_HOME must name the installed ORFS flow folder}"
start=$(date +%s)

# Build through detailed route, or take the routed block of an earlier build
if [ -n "$reuse" ]; then
  routed=$(cd "$reuse" && pwd)/results/asap7/mac3/base/5_2_route.odb
  if [ ! -f "$routed" ]; then
    echo "drt_reroute: FAILED, no routed block at $routed"
    exit 2
  fi
  echo "drt_reroute: $(openroad -version), reusing $routed"
else
  routed=$work/results/asap7/mac3/base/5_2_route.odb
  echo "drt_reroute: $(openroad -version), building mac3 in $work"
  rm -rf "$work"/{objects,results,logs,reports}/asap7/mac3/base
  make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$case_dir/config.mk" WORK_HOME="$work" \
    NUM_CORES=3 "$routed" 2>&1 | tee "$work/flow.log" |
    grep --line-buffered -E '^[0-9]_[0-9a-z_]+ +[0-9]+ +[0-9]+ '
  if [ "${PIPESTATUS[0]}" -ne 0 ] || [ ! -f "$routed" ]; then
    echo "drt_reroute: FAILED to build the routed block, see $work/flow.log"
    exit 2
  fi
  if grep -h 'DRT-1231' "$work/flow.log"; then
    echo "drt_reroute: FAILED, the flow's own detailed route reported DRT-1231"
    exit 2
  fi
  echo "drt_reroute: flow done after $(( $(date +%s) - start )) s"
fi

# Route the routed block again
ROUTED_DB=$routed openroad -exit -no_init -threads 4 "$case_dir/reroute.tcl" 2>&1 |
  tee "$work/reroute.log" |
  grep --line-buffered -E 'drt_reroute:|DRT-1231|Completing|Start detail|optimization iteration'
echo "drt_reroute: second detailed route done after $(( $(date +%s) - start )) s"
if grep -q 'DRT-1231' "$work/reroute.log"; then
  reproduced=1
  echo "drt_reroute: REPRODUCED, the second detailed route reported DRT-1231"
elif grep -q 'drt_reroute: detailed_route finished' "$work/reroute.log"; then
  reproduced=0
  echo "drt_reroute: NOT REPRODUCED, the second detailed route finished without DRT-1231"
else
  echo "drt_reroute: FAILED, second detailed route ended without DRT-1231 or a finish, see $work/reroute.log"
  exit 2
fi

# Route again with the ECO's retries, as each ECO leaves the block
failed=0
for eco_case in kept all buffers; do
  ECO_CASE=$eco_case ECO_PROCS=$eco_procs ROUTED_DB=$routed ROUNDS=$rounds \
    DRC_REPORT=$work/workaround_${eco_case}_drc.rpt \
    /usr/bin/time -f 'drt_reroute: %e s, peak %M kB' \
    openroad -exit -no_init -threads 4 "$case_dir/workaround.tcl" 2>&1 |
    tee "$work/workaround_$eco_case.log" |
    grep --line-buffered -E 'drt_reroute:|eco:|DRT-1231|Start detail|Number of violations'
  if [ "${PIPESTATUS[0]}" -ne 0 ] || ! grep -q 'drt_reroute: workaround finished' "$work/workaround_$eco_case.log"; then
    echo "drt_reroute: FAILED, the retries did not route case $eco_case clean, see $work/workaround_$eco_case.log"
    failed=$((failed + 1))
  fi
done
echo "drt_reroute: retries done after $(( $(date +%s) - start )) s"

# Report
if [ "$failed" -ne 0 ]; then
  echo "drt_reroute: FAILED, $failed of 3 cases not routed clean"
  exit 1
fi
if [ "$reproduced" -eq 0 ]; then
  echo "drt_reroute: retries route clean, but DRT-1231 no longer appears without them"
  exit 3
fi
echo "drt_reroute: PASSED, DRT-1231 reproduced and the retries route every case clean"
exit 0
