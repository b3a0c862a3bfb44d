#!/bin/bash
# Runs the testbench with the design at LANES 5, 9 and 13 on the cases that the
# model writes for each lane count (tests/cases/lanesN_*). Fails if any run fails
# or cannot run.
#   scripts/lanes.sh              every lane count
#   scripts/lanes.sh --self-test  the LANES 13 case on a LANES 9 build, which must fail
set -euo pipefail
cd "$(dirname "$0")/.."

mode=${1:-design}
case "$mode" in
  design | --self-test) ;;
  *) echo "usage: $0 [--self-test]"; exit 2 ;;
esac

build=build/lanes
threads=${THREADS:-4}
mkdir -p "$build"
command -v verilator >/dev/null || { echo "lanes: verilator not found"; echo "LANES FAIL"; exit 1; }

mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
bench_top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
top_file=rtl/motion_estimator.sv

# Verilator's -G reaches only the top module, which is the testbench, so the
# design is built from a copy of its top with the default of LANES changed
build_lanes() {
  local lanes=$1
  local work=$build/lanes$lanes
  local sources=()
  mkdir -p "$work"
  sed "s/parameter int LANES = [0-9]*/parameter int LANES = $lanes/" "$top_file" > "$work/motion_estimator.sv"
  if ! grep -q "parameter int LANES = $lanes\b" "$work/motion_estimator.sv"; then
    echo "lanes $lanes: cannot set LANES in a copy of $top_file"
    return 1
  fi
  for file in "${rtl_files[@]}"; do
    if [ "$file" = "$top_file" ]; then
      sources+=("$work/motion_estimator.sv")
    else
      sources+=("$file")
    fi
  done
  echo "lanes $lanes: building"
  if ! verilator --binary --timing -Wno-fatal -j "$threads" --top-module "$bench_top" \
      -Mdir "$work/obj" -o "$bench_top" "${sources[@]}" macros/*.sv tb/cells/ICGx1_ASAP7_75t_R.sv \
      "${bench_files[@]}" > "$work/build.log" 2>&1; then
    grep "%Error" "$work/build.log" | head -10
    echo "lanes $lanes: build failed, see $work/build.log"
    return 1
  fi
}

# one bench run; true when it ends in BENCH PASS
run_case() {
  local lanes=$1
  local name=$2
  local log=$build/lanes$lanes/$name.log
  "$build/lanes$lanes/obj/$bench_top" +test="$name" +period_ns=1 > "$log" 2>&1 || true
  # Verilator's closing report lines start with "- "
  local last
  last=$(grep -v "^- " "$log" | tail -1)
  echo "lanes $lanes, $name: $last"
  [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"
}

if [ "$mode" = --self-test ]; then
  cases=(tests/cases/lanes13_*)
  [ -d "${cases[0]}" ] || { echo "lanes self-test: no LANES 13 case"; exit 1; }
  build_lanes 9
  if run_case 9 "$(basename "${cases[0]}")"; then
    echo "lanes self-test: a LANES 13 case passed on a LANES 9 build"
    exit 1
  fi
  if ! grep -q "check failed: vector" "$build/lanes9/$(basename "${cases[0]}").log"; then
    echo "lanes self-test: the run failed without a vector mismatch"
    exit 1
  fi
  echo "lanes self-test: the check failed on the mismatched lane count, as it must"
  exit 0
fi

failures=0
passes=0
for lanes in 5 9 13; do
  cases=(tests/cases/lanes${lanes}_*)
  if [ ! -d "${cases[0]}" ]; then
    echo "lanes $lanes: no case tests/cases/lanes${lanes}_*"
    failures=$((failures + 1))
    continue
  fi
  if ! build_lanes "$lanes"; then
    failures=$((failures + ${#cases[@]}))
    continue
  fi
  for folder in "${cases[@]}"; do
    if run_case "$lanes" "$(basename "$folder")"; then
      passes=$((passes + 1))
    else
      failures=$((failures + 1))
    fi
  done
done

echo "$passes passed, $failures failed"
[ "$failures" -eq 0 ]
