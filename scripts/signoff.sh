#!/usr/bin/env bash
# Rebuilds both levels to GDS, then runs the sign-off command and the project's own checks.
set -u
cd "$(dirname "$0")/.."

log_dir=build/signoff_all
mkdir -p "$log_dir"
rm -f "$log_dir/result"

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
step lane-layout make lane-gds lane-abstract LANE_ABSTRACT_FROM=final
step lane-signoff signoff run signoff/rpt_lane.toml

# TOP
step top-layout make top-gds LANE_ABSTRACT_FROM=final
step top-signoff signoff run signoff/enza_rpt.toml

# OWN CHECKS
step lane-layout-check make lane-layout-check
step top-layout-check make top-layout-check slvt-check OWN_STAGE=final
step sim-checks make sim-checks
step flat-timing make flat-timing FLAT_SOURCE=signoff

failed=$(grep -c '^FAIL' "$log_dir/result")
echo "signoff: $(grep -c '^PASS' "$log_dir/result") passed, $failed failed"
[ "$failed" -eq 0 ]
