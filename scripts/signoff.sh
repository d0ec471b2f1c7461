#!/usr/bin/env bash
# Rebuilds both levels to GDS, then runs the sign-off command and the project's own checks.
set -u
cd "$(dirname "$0")/.."

log_dir=build/signoff_all
# The sign-off command runs at the flow's pinned thread count, so that its results repeat.
threads=$(sed -n 's/^FLOW_THREADS ?= //p' flow/flow.mk)
[ -n "$threads" ] || { echo "signoff: FLOW_THREADS not found in flow/flow.mk"; exit 1; }
mkdir -p "$log_dir"
rm -f "$log_dir/result"

# Every make target below reads the lane's views from its final database. A target that depends on the
# top's database checks the views' records, and with the default (the placed lane) it would write them
# again and so rebuild the top from placement.
export LANE_ABSTRACT_FROM=final

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$log_dir/$name.log" 2>&1; then
    echo "PASS $name $((SECONDS - start))" | tee -a "$log_dir/result"
  else
    echo "FAIL $name $((SECONDS - start))" | tee -a "$log_dir/result"
    tail -n 20 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

# LANE
# The top is built on the views of the routed lane.
step lane-layout make lane-gds lane-abstract
step lane-signoff signoff run signoff/rpt_lane.toml -j "$threads"

# TOP
step top-layout make top-gds
step top-signoff signoff run signoff/enza_rpt.toml -j "$threads"

# OWN CHECKS
final_dbs="LANE_DB=build/rpt_lane/final/rpt_lane.odb TOP_DB=build/enza_rpt/final/enza_rpt.odb"
step lane-layout-check make lane-layout-check
step lane-final-check make lane-final-check
step top-layout-check make top-layout-check slvt-check OWN_STAGE=final
step sim-checks make sim-checks
step netlist-checks make sim-checks-netlist $final_dbs
step scan-check-final make -k scan-check scan-check-top OWN_STAGE=final
step flat-timing make flat-timing FLAT_SOURCE=signoff
step clock-slew-check make -j2 -k clock-slew-check
step ir-own make -k ir-own

# HAND-OFF VIEWS
# The views read the final databases, the lane's final abstract and both GDS files written above.
step views make -j2 views
step views-selftest make views-selftest
step lane-pins-check make lane-pins-check
step lane-pins-selftest make lane-pins-selftest

failed=$(grep -c '^FAIL' "$log_dir/result")
echo "signoff: $(grep -c '^PASS' "$log_dir/result") passed, $failed failed"
[ "$failed" -eq 0 ]
