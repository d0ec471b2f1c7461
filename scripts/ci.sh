#!/usr/bin/env bash
# Runs the landing checks in three groups side by side and counts them.
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"

# One line per step in the group's result file: PASS or FAIL, name, seconds.
step() {
  local group=$1 name=$2
  shift 2
  local log="$log_dir/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "PASS $name $((SECONDS - start))" >>"$log_dir/$group.result"
  else
    echo "FAIL $name $((SECONDS - start))" >>"$log_dir/$group.result"
  fi
}

# FUNCTION OF THE TOP, OWN SIMULATION CHECKS AND THE MODEL
top_function() {
  step top top-function signoff run signoff/enza_rpt.toml --only lock,design,bench,mutants,coverage
  step top bench-cases make cases-check
  step top model-selftest make -C model model-selftest
  step top reset-xcheck make reset-xcheck
  step top latency-check make latency-check
  step top reset-random-start make reset-random-start
  step top reset-random-start-selftest make reset-random-start-selftest
}

# FUNCTION OF THE LANE
lane_function() {
  step lane lane-function signoff run signoff/rpt_lane.toml --only lock,design,bench,mutants,coverage
}

# FLOW: LANE THROUGH PLACEMENT, ITS ABSTRACT, THEN THE TOP'S SYNTHESIS
flow() {
  step flow lane-ci make lane-ci
  step flow lane-abstract make lane-abstract
  step flow lane-layout-check make lane-layout-check
  step flow scan-check make scan-check
  step flow sim-checks-selftest make sim-checks-selftest
  step flow top-synth make top-synth
  step flow top-early make top-early
}

top_function &
lane_function &
flow &
wait

passed=0
failed=0
for result in "$log_dir"/*.result; do
  while read -r verdict name seconds; do
    echo "$verdict $name (${seconds} s)"
    if [ "$verdict" = PASS ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      tail -n 25 "$log_dir/$name.log" | sed 's/^/    /'
    fi
  done <"$result"
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
