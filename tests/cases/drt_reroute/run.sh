#!/bin/bash
# Detailed route twice on mac3
set -u
case_dir=$(cd "$(dirname "$0")" && pwd)
work=$(mkdir -p "${1:-/tmp/drt_reroute}" && cd "${1:-/tmp/drt_reroute}" && pwd)
routed=$work/results/asap7/mac3/base/5_2_route.odb
: "${FLOW_HOME:?FLOW_HOME must name the installed ORFS flow folder}"
start=$(date +%s)

# Build through detailed route
echo "drt_reroute: $(openroad -version), building mac3 in $work"
make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$case_dir/config.mk" WORK_HOME="$work" \
  NUM_CORES=3 "$routed" 2>&1 | tee "$work/flow.log" |
  grep --line-buffered -E '^[0-9]_[0-9a-z_]+ +[0-9]+ +[0-9]+ '
if [ "${PIPESTATUS[0]}" -ne 0 ] || [ ! -f "$routed" ]; then
  echo "drt_reroute: FAILED to build the routed block, see $work/flow.log"
  exit 2
fi
grep -h 'DRT-1231' "$work/flow.log"
echo "drt_reroute: flow done after $(( $(date +%s) - start )) s"

# Route the routed block again
ROUTED_DB=$routed openroad -exit -no_init -threads 3 "$case_dir/reroute.tcl" 2>&1 |
  tee "$work/reroute.log" |
  grep --line-buffered -E 'drt_reroute:|DRT-1231|Completing|Start detail|optimization iteration'
echo "drt_reroute: second detailed route done after $(( $(date +%s) - start )) s"

# Report
if grep -q 'DRT-1231' "$work/flow.log" "$work/reroute.log"; then
  echo "drt_reroute: REPRODUCED, detailed_route reported DRT-1231 (logs in $work)"
  exit 1
fi
if ! grep -q 'drt_reroute: detailed_route finished' "$work/reroute.log"; then
  echo "drt_reroute: FAILED, second detailed route ended without DRT-1231 or a finish, see $work/reroute.log"
  exit 2
fi
echo "drt_reroute: NOT REPRODUCED, second detailed route finished without DRT-1231"
exit 0
