#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

database=build/motion_estimator/6_final.odb
mode=check
cfg_divide=2
while [ $# -gt 0 ]; do
  case "$1" in
    --self-test) mode=self-test ;;
    --cfg-divide) cfg_divide=$2; shift ;;
    -*) echo "usage: $0 [--self-test] [--cfg-divide N] [DATABASE]"; exit 2 ;;
    *) database=$1 ;;
  esac
  shift
done

build=${SCAN_SHIFT_BUILD:-build/ownchecks/scan_shift}/$mode
flow_home=${FLOW_HOME:-/opt/orfs/flow}
libraries=$flow_home/platforms/asap7/lib/NLDM
start=$SECONDS

fail() {
  echo "scan_shift: $*"
  echo "SCAN_SHIFT FAIL"
  exit 1
}

for tool in openroad yosys verilator python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$database" ] || fail "no database $database"
[ -d "$libraries" ] || fail "no Liberty folder $libraries"
rm -rf "$build"
mkdir -p "$build"

# netlist without physical-only cells
cat > "$build/write_netlist.tcl" <<EOF
set_thread_count 4
read_db $database
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    set signals 0
    foreach mterm [\$master getMTerms] {
      if {[\$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!\$signals} {
      lappend physical [\$master getName]
    }
  }
}
puts "physical-only masters left out: [lsort \$physical]"
write_verilog -remove_cells \$physical $build/database.v
EOF
openroad -no_init -exit "$build/write_netlist.tcl" > "$build/write_netlist.log" 2>&1 \
  || { tail -5 "$build/write_netlist.log"; fail "openroad could not write the netlist of $database"; }
[ -s "$build/database.v" ] || fail "openroad wrote no netlist"

# cell models from the Liberty functions; the clock gate comes from tb/cells because
# read_liberty leaves out cells whose function is a statetable
liberty=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    found=$(ls "$libraries"/asap7sc7p5t_${group}_${vt}_TT_nldm_* 2>/dev/null | sort | head -1)
    [ -n "$found" ] || fail "no TT Liberty for $group $vt"
    liberty+=("read_liberty -ignore_miss_func $found;")
  done
done
yosys -q -l "$build/cells.log" -p "${liberty[*]} write_verilog -noattr $build/cells.v" > /dev/null 2>&1 \
  || fail "yosys could not build cell models from Liberty"

# chains from the netlist, patterns and bench
prepare=(python3 scripts/scan_shift.py prepare "$build/database.v" "$build" --cfg-divide "$cfg_divide")
if [ "$mode" = self-test ]; then
  prepare+=(--cut "${SCAN_SHIFT_CUT:-3}")
fi
"${prepare[@]}" || fail "could not prepare the bench"

# clock gates: every size and flavor in the netlist behaves as the modelled ICGx1_ASAP7_75t_R,
# whose ports they share
: > "$build/clock_gates.sv"
for gate in $(grep -o '\bICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\b' "$build/netlist.v" | sort -u); do
  sed "s/\bICGx1_ASAP7_75t_R\b/$gate/" tb/cells/ICGx1_ASAP7_75t_R.sv >> "$build/clock_gates.sv"
done
[ -s "$build/clock_gates.sv" ] || fail "the netlist has no clock gate"
verilator --cc --exe --build -O1 -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module scan_shift_tb -Mdir "$build/obj" -o scan_shift_tb \
  "$build/scan_shift_tb.sv" "$build/scan_shift_main.cpp" "$build/netlist.v" "$build/cells.v" \
  macros/*.sv "$build/clock_gates.sv" \
  > "$build/verilator.log" 2>&1 \
  || { grep -m 10 '%Error' "$build/verilator.log"; fail "verilator could not build the bench"; }
"$build/obj/scan_shift_tb" > "$build/simulation.log" 2>&1 \
  || { tail -5 "$build/simulation.log"; fail "the simulation stopped"; }

python3 scripts/scan_shift.py judge "$build" | tee "$build/result.txt"
verdict=${PIPESTATUS[0]}
echo "database $database, $((SECONDS - start)) s"

if [ "$mode" = check ]; then
  exit "$verdict"
fi

# self-test: the cut chain, and only that one, must fail
cut=${SCAN_SHIFT_CUT:-3}
failed_chains=$(awk '$1 ~ /^[0-9]+$/ && / FAIL/ { print $1 }' "$build/result.txt" | tr '\n' ' ')
if [ "$verdict" -eq 0 ]; then
  echo "scan_shift self-test: the check passed a netlist with chain $cut cut"
  exit 1
fi
if [ "$failed_chains" != "$cut " ]; then
  echo "scan_shift self-test: expected chain $cut alone to fail, failed: ${failed_chains:-none}"
  exit 1
fi
echo "scan_shift self-test: chain $cut failed on the cut netlist, as it must"
