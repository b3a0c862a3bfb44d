#!/bin/bash
# the checks of every landing; prints one line per step and the count at the end
cd "$(dirname "$0")/.."

build=build/ci
mkdir -p "$build"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=$build/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -20 "$log" | sed 's/^/      /'
  fi
}

# sign-off's own function checks
step function signoff run signoff/motion_estimator.toml --only lock,design,bench,coverage,mutants --out "$build/function"

# the model and the project's own simulations
step model python3 -m pytest -q model/test_model.py
step fourstate scripts/fourstate.sh
step fourstate-self-test scripts/fourstate.sh --self-test
step lanes scripts/lanes.sh
step lanes-self-test scripts/lanes.sh --self-test

# the flow through placement, and the checks on the placed design
step flow make place
step vt-share python3 scripts/vt_share.py build/motion_estimator/1_synth.v
step vt-share-self-test bash -c '! python3 scripts/vt_share.py tests/cases/vt_share/slvt_heavy.v'
step floorplan make check-floorplan
step floorplan-self-test make check-floorplan-bad
step regions scripts/region_utilization.tcl build/motion_estimator/4_place.odb
step regions-self-test scripts/region_utilization.tcl build/motion_estimator/4_place.odb --self-test
step scan-shift scripts/scan_shift.sh build/motion_estimator/4_place.odb
step scan-shift-self-test scripts/scan_shift.sh --self-test build/motion_estimator/4_place.odb
step early signoff run signoff/motion_estimator.toml --early build/motion_estimator/4_place.odb --out "$build/early"

echo "${failures[*]:+failed steps: ${failures[*]}}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
