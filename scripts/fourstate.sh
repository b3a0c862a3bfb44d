#!/bin/bash
# Four-state simulation of motion_estimator in Icarus Verilog. Fails when a
# control output is X or Z in any sampled cycle after reset has acted.
#   scripts/fourstate.sh              the design as it stands
#   scripts/fourstate.sh --self-test  a copy with the bvalid register's reset removed, which must fail
set -euo pipefail
cd "$(dirname "$0")/.."

mode=${1:-design}
case "$mode" in
  design | --self-test) ;;
  *) echo "usage: $0 [--self-test]"; exit 2 ;;
esac

build=build/fourstate
fetch=tests/cases/range/fetch.hex
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"

for needed in "$cells" "$fetch" design.json scripts/fourstate_tb.sv; do
  if [ ! -f "$needed" ]; then
    echo "fourstate: missing $needed"
    echo "FOURSTATE FAIL"
    exit 1
  fi
done
command -v iverilog >/dev/null || { echo "fourstate: iverilog not found"; echo "FOURSTATE FAIL"; exit 1; }

# rtl files as sign-off reads them, and the project's macro models
mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
macro_models=(macros/fakeram_256x128.sv macros/fakeram_256x64.sv macros/fakeram7_64x256.sv)

# simulate one source tree; prints the bench's verdict line last
simulate() {
  local tree=$1
  local work=$2
  local sources=()
  for file in "${rtl_files[@]}"; do
    sources+=("$tree/$file")
  done
  mkdir -p "$work"
  # the kit's cell models use specify constructs that Icarus only warns about
  if ! iverilog -g2012 -s fourstate_tb -o "$work/fourstate.vvp" \
      "${sources[@]}" "${macro_models[@]}" "$cells" scripts/fourstate_tb.sv > "$work/compile.log" 2>&1; then
    grep -v "sorry:" "$work/compile.log" | head -20
    echo "FOURSTATE FAIL"
    return 0
  fi
  vvp -n "$work/fourstate.vvp" +fetch="$fetch" +beats="$(wc -l < "$fetch")" +cycles=10000 > "$work/sim.log" 2>&1 || true
  grep "^FOURSTATE" "$work/sim.log" || echo "FOURSTATE FAIL"
}

if [ "$mode" = design ]; then
  simulate . "$build/design" > "$build/design.out"
  cat "$build/design.out"
  [ "$(tail -1 "$build/design.out")" = "FOURSTATE PASS" ]
  exit
fi

# self-test: the same run on a copy whose write response register keeps no reset
copy=$build/self_test
rm -rf "$copy"
mkdir -p "$copy"
cp -r rtl "$copy/"
sed -i '/if (reset) begin/,/end else begin/{/write_response <= 1.b0;/d}' "$copy/rtl/control_registers.sv"
if diff -q rtl/control_registers.sv "$copy/rtl/control_registers.sv" > /dev/null; then
  echo "fourstate self-test: the patch did not apply"
  exit 1
fi
simulate "$copy" "$build/self_test_run" > "$build/self_test.out"
cat "$build/self_test.out"
if [ "$(tail -1 "$build/self_test.out")" = "FOURSTATE PASS" ]; then
  echo "fourstate self-test: the check passed a design with a register left unknown"
  exit 1
fi
# a failure to build or run proves nothing, so the unknown bvalid itself must be reported
if ! grep -q "^FOURSTATE unknown axil_bvalid" "$build/self_test_run/sim.log"; then
  echo "fourstate self-test: the patched design failed without reporting the unknown axil_bvalid"
  exit 1
fi
echo "fourstate self-test: the check failed on the patched design, as it must"
