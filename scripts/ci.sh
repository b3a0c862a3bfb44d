#!/bin/bash
# the checks of every landing; prints one line per step as it ends, and the count at the end
cd "$(dirname "$0")/.."

build=build/ci
mkdir -p "$build"
rm -f "$build"/*.status
steps=()

# a step's line and its log's tail go out in one write, so that steps that end
# together do not mix their lines
step() {
  local name=$1
  shift
  local log=$build/$name.log
  local start=$SECONDS
  local report
  if "$@" > "$log" 2>&1; then
    echo pass > "$build/$name.status"
    report="pass  $name ($((SECONDS - start)) s)"
  else
    echo fail > "$build/$name.status"
    report="FAIL  $name ($((SECONDS - start)) s), last lines of $log:"$'\n'"$(tail -20 "$log" | sed 's/^/      /')"
  fi
  printf '%s\n' "$report"
}

# flow through placement, beside sign-off's function checks and the simulations.
# Synthesis runs on one thread while the side steps hold the other cores, and they
# end before placement starts, so the flow is given 12 of the 15 cores.
steps+=(flow)
step flow env THREADS=12 make place &
flow=$!

steps+=(function)
step function signoff run signoff/motion_estimator.toml --only lock,design,bench,coverage,mutants --out "$build/function" &

steps+=(model fourstate fourstate-self-test)
step model python3 -m pytest -q model/test_model.py &
step fourstate scripts/fourstate.sh &
step fourstate-self-test scripts/fourstate.sh --self-test &

# both lane runs build in build/lanes/lanes9, so the self-test waits for the check
steps+=(lanes lanes-self-test)
{
  step lanes env THREADS=3 scripts/lanes.sh
  step lanes-self-test env THREADS=3 scripts/lanes.sh --self-test
} &

wait "$flow"

# checks on the placed design; the short ones run one after another, beside the two
# scan shift runs and sign-off's early checks
placed=build/motion_estimator/4_place.odb
steps+=(vt-share vt-share-self-test floorplan floorplan-self-test regions regions-self-test)
{
  step vt-share python3 scripts/vt_share.py build/motion_estimator/1_synth.v
  step vt-share-self-test bash -c '! python3 scripts/vt_share.py tests/cases/vt_share/slvt_heavy.v'
  step floorplan make check-floorplan
  step floorplan-self-test make check-floorplan-bad
  step regions scripts/region_utilization.tcl "$placed"
  step regions-self-test scripts/region_utilization.tcl "$placed" --self-test
} &

steps+=(scan-shift scan-shift-self-test early)
step scan-shift scripts/scan_shift.sh "$placed" &
step scan-shift-self-test scripts/scan_shift.sh --self-test "$placed" &
step early signoff run signoff/motion_estimator.toml --early "$placed" --out "$build/early" &

wait

# a step without a status ended without reporting, which counts as a failure
passed=0
failures=()
for name in "${steps[@]}"; do
  if [ "$(cat "$build/$name.status" 2>/dev/null)" = pass ]; then
    passed=$((passed + 1))
  else
    [ -f "$build/$name.status" ] || echo "FAIL  $name (no status)"
    failures+=("$name")
  fi
done

echo "${failures[*]:+failed steps: ${failures[*]}}"
echo "$passed passed, ${#failures[@]} failed"
[ "${#failures[@]}" -eq 0 ]
