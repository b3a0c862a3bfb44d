#!/bin/sh
# Writes the ECO stage's test plan tests/cases/eco_hold_N.tcl (N = $1, default 120): flow/eco.tcl
# runs at ECO_HOLD_MARGIN=20 on a copy of the routed database in a scratch folder, which plans
# chains at thousands of endpoints, and the N endpoints of least hold slack of that plan are
# kept. `make eco-test` applies the plan with flow/eco_apply.tcl and flow/eco_route.sh.
set -e
build=${BUILD_DIR:?}
count=${1:-120}
scratch=$build/eco_test_plan
rm -rf "$scratch"
mkdir -p "$scratch"
cp "$build/7_route.odb" "$scratch/"
BUILD_DIR=$scratch ECO_HOLD_MARGIN=20 ${OPENROAD:-openroad} -no_init -exit flow/eco.tcl > "$scratch/eco.log" 2>&1 || {
  tail -20 "$scratch/eco.log" >&2
  exit 1
}
chains=$(grep -c '^hold_delay' "$scratch/eco_hold.tcl")
if [ "$chains" -lt "$count" ]; then
  echo "eco_test_plan: the plan has $chains endpoints, fewer than $count" >&2
  exit 1
fi
{
  echo "# ECO stage test plan, written by scripts/eco_test_plan.sh: the $count endpoints of least hold"
  echo "# slack (ps, last field) among the $chains of flow/eco.tcl's plan at ECO_HOLD_MARGIN=20"
  grep '^hold_delay' "$scratch/eco_hold.tcl" | sort -t' ' -k4 -g | head -n "$count"
} > "tests/cases/eco_hold_$count.tcl"
echo "eco_test_plan: tests/cases/eco_hold_$count.tcl"
