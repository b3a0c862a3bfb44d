#!/usr/bin/env bash
set -u -o pipefail

self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
  shift
fi
views=$(realpath -m "${1:-${BUILD_DIR:-build/motion_estimator}/views}")
script=$(realpath "$0")
cd "$(dirname "$script")/.." || exit 1

# self-test: the same read-back on a copy of the views with the abstract cut in half
if [ "$self_test" = 1 ]; then
  bad="${views}_truncated"
  rm -rf "$bad" "${bad}_readback"
  mkdir -p "$bad"
  for file in "$views"/*; do
    ln -s "$file" "$bad/"
  done
  rm -f "$bad/motion_estimator.lef"
  lines=$(wc -l < "$views/motion_estimator.lef")
  head -n $((lines / 2)) "$views/motion_estimator.lef" > "$bad/motion_estimator.lef"
  if "$script" "$bad" > "$bad.log" 2>&1; then
    echo "views_readback passed a truncated abstract"
    exit 1
  fi
  grep -E '^(FAIL|        |[0-9]+ passed)' "$bad.log"
  if ! grep -q '^FAIL  lef' "$bad.log"; then
    echo "views_readback failed, but not on the truncated abstract"
    exit 1
  fi
  if grep -E '^FAIL' "$bad.log" | grep -qv '^FAIL  lef'; then
    echo "views_readback failed on more than the truncated abstract"
    exit 1
  fi
  echo "views_readback rejected the truncated abstract, as it must"
  exit 0
fi

for variable in FLOW_HOME SYNTH_VT; do
  if [ -z "${!variable:-}" ]; then
    echo "FAIL  setup  $variable is not set (make views-check sets it)"
    exit 1
  fi
done
python=${PYTHON_EXE:-python3}
work="${views}_readback"
rm -rf "$work"
mkdir -p "$work"
export VIEWS="$views" WORK="$work"
failures=0
passes=0

# runs one tool step; its PASS and FAIL lines are the result, and a tool that ends
# with an error or prints neither fails the step
step() {
  local name=$1
  shift
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|INFO)  ' "$work/$name.log"
  local passed failed
  passed=$(grep -c '^PASS  ' "$work/$name.log")
  failed=$(grep -c '^FAIL  ' "$work/$name.log")
  passes=$((passes + passed))
  failures=$((failures + failed))
  if [ "$status" != 0 ] && [ "$failed" = 0 ]; then
    echo "FAIL  $name  the tool ended with status $status, see $work/$name.log:"
    grep -iE 'error|abort|segmentation' "$work/$name.log" | head -3 | sed 's/^/        /'
    failures=$((failures + 1))
  elif [ "$passed" = 0 ] && [ "$failed" = 0 ]; then
    echo "FAIL  $name  no result, see $work/$name.log"
    failures=$((failures + 1))
  fi
}

# files
files="motion_estimator.gds motion_estimator.lef motion_estimator.v motion_estimator_physical.v
  motion_estimator.spef motion_estimator_ss.lib motion_estimator_ff.lib
  motion_estimator_func_ss.sdc motion_estimator_func_ff.sdc
  motion_estimator_shift_ss.sdc motion_estimator_shift_ff.sdc"
for file in $files; do
  if [ -s "$views/$file" ]; then
    passes=$((passes + 1))
  else
    echo "FAIL  files  $file is missing or empty"
    failures=$((failures + 1))
  fi
done
echo "INFO  files  $(ls "$views" | wc -l) files in $views"

# The SDC must stand alone, so nothing of sign-off's helper may be left in it.
for file in "$views"/motion_estimator_*.sdc; do
  if grep -qE '^\s*source|at_mean_arrival|/opt/signoff' "$file"; then
    echo "FAIL  sdc  $(basename "$file") still sources or calls the port-budget helper"
    failures=$((failures + 1))
  fi
done

# abstract in OpenROAD
cat > "$work/lef.tcl" <<'EOF'
source flow/platform.tcl
read_lef $tech_lef
read_lef $::env(VIEWS)/motion_estimator.lef
set master [[ord::get_db] findMaster motion_estimator]
if {$master eq "NULL"} {
  puts "FAIL  lef  no macro motion_estimator"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts "INFO  lef  [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um, [llength [$master getMTerms]] pins"

proc planned_edge {name} {
  foreach {pattern edge} {fetch_* north pass_in_* west pass_out_* east} {
    if {[string match $pattern $name]} {
      return $edge
    }
  }
  return south
}

set signal_pins 0
set misplaced {}
set supply_layers {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict incr supply_layers "$name [[$box getTechLayer] getName]"
      }
    }
    continue
  }
  incr signal_pins
  set edge [planned_edge $name]
  set layers [expr {$edge in {north south} ? {M5 M7} : {M4 M6}}]
  set placed 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      switch $edge {
        west { set on_edge [expr {[$box xMin] == 0}] }
        east { set on_edge [expr {[$box xMax] == $width}] }
        south { set on_edge [expr {[$box yMin] == 0}] }
        north { set on_edge [expr {[$box yMax] == $height}] }
      }
      if {$on_edge && $layer in $layers} {
        set placed 1
      }
    }
  }
  if {!$placed} {
    lappend misplaced $name
  }
}
puts "INFO  lef  $signal_pins signal pins"
if {[llength $misplaced]} {
  puts "FAIL  lef  [llength $misplaced] pins off their planned edge or layer: [lrange $misplaced 0 4]"
} else {
  puts "PASS  lef  $signal_pins signal pins on their planned edges, north and south on M5 or M7, west and east on M4 or M6"
}

set supply_nets [lsort -unique [lmap key [dict keys $supply_layers] { lindex $key 0 }]]
set off_m9 [lsearch -all -inline -not -glob [dict keys $supply_layers] "* M9"]
if {$supply_nets ne {VDD VSS} || [llength $off_m9]} {
  puts "FAIL  lef  supply pins: $supply_layers"
} else {
  puts "PASS  lef  supply pins VDD ([dict get $supply_layers {VDD M9}] shapes) and VSS ([dict get $supply_layers {VSS M9}] shapes), all on M9"
}

set covered {}
set partial {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend covered $layer
  } else {
    dict incr partial $layer
  }
}
set open_layers {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $covered} {
    lappend open_layers $layer
  }
}
if {[llength $open_layers] || [lsearch -exact $covered M8] >= 0 || [lsearch -exact $covered M9] >= 0
    || ![dict exists $partial M8] || [dict exists $partial M9]} {
  puts "FAIL  lef  obstructions: whole outline on [lsort -unique $covered], shapes on [dict keys $partial]"
} else {
  puts "PASS  lef  obstructions over the whole outline on M1 to M7, [dict get $partial M8] supply straps on M8, none on M9"
}
EOF
step lef openroad -no_init -exit "$work/lef.tcl"

# netlists in OpenROAD, logical and physical
cat > "$work/netlist.tcl" <<'EOF'
source flow/platform.tcl
suppress_message ORD 2011
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
set kind $::env(NETLIST_KIND)
set file [expr {$kind eq "logical" ? "motion_estimator.v" : "motion_estimator_physical.v"}]
read_verilog $::env(VIEWS)/$file
link_design motion_estimator
set block [ord::get_db_block]
set counts {physical_only 0 sram 0 total 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr counts total
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    dict incr counts physical_only
  }
  if {[$master getType] eq "BLOCK"} {
    dict incr counts sram
    dict incr counts [$master getName]
  }
}
dict set counts ports [llength [$block getBTerms]]
set channel [open $::env(WORK)/counts_$kind.txt w]
dict for {key value} $counts {
  puts $channel "$key $value"
}
close $channel
puts "INFO  netlist_$kind  $file: $counts"
if {[dict get $counts sram] != 9} {
  puts "FAIL  netlist_$kind  [dict get $counts sram] SRAM macros, planned 9"
} elseif {$kind eq "logical" && [dict get $counts physical_only]} {
  puts "FAIL  netlist_$kind  [dict get $counts physical_only] fill or tap cells in the logical netlist"
} elseif {$kind eq "physical" && ![dict get $counts physical_only]} {
  puts "FAIL  netlist_$kind  no fill or tap cells in the physical netlist"
} else {
  puts "PASS  netlist_$kind  linked, [dict get $counts total] instances"
}
EOF
NETLIST_KIND=logical step netlist_logical openroad -no_init -exit "$work/netlist.tcl"
NETLIST_KIND=physical step netlist_physical openroad -no_init -exit "$work/netlist.tcl"

if [ -s "$work/counts_logical.txt" ] && [ -s "$work/counts_physical.txt" ]; then
  logical=$(awk '$1 == "total" {print $2}' "$work/counts_logical.txt")
  physical=$(awk '$1 == "total" {print $2}' "$work/counts_physical.txt")
  physical_only=$(awk '$1 == "physical_only" {print $2}' "$work/counts_physical.txt")
  if [ $((logical + physical_only)) = "$physical" ]; then
    echo "PASS  netlists  $logical logical and $physical_only fill and tap instances make the $physical of the physical netlist"
    passes=$((passes + 1))
  else
    echo "FAIL  netlists  $logical logical and $physical_only fill and tap instances, but $physical in the physical netlist"
    failures=$((failures + 1))
  fi
  ports=$(awk '$1 == "ports" {print $2}' "$work/counts_logical.txt")
  lef_pins=$(grep -oP '^INFO  lef  \K[0-9]+(?= signal pins)' "$work/lef.log")
  if [ "${lef_pins:-none}" = "$ports" ]; then
    echo "PASS  lef  the abstract's $lef_pins signal pins match the netlist's ports"
    passes=$((passes + 1))
  else
    echo "FAIL  lef  the abstract has ${lef_pins:-no} signal pins and the netlist $ports ports"
    failures=$((failures + 1))
  fi
fi

# netlist, SPEF and each SDC in OpenSTA, one session for each mode and corner, run side by side
cat > "$work/timing.tcl" <<'EOF'
source flow/platform.tcl
set corner $::env(VIEW_CORNER)
set name $::env(VIEW_MODE)_[string tolower $corner]
foreach lib [concat [cell_libraries $corner] $sram_libs] {
  read_liberty $lib
}
read_verilog $::env(VIEWS)/motion_estimator.v
link_design motion_estimator
read_spef $::env(VIEWS)/motion_estimator.spef
log_begin $::env(WORK)/read_sdc_$name.log
read_sdc $::env(VIEWS)/motion_estimator_$name.sdc
log_end
set channel [open $::env(WORK)/read_sdc_$name.log]
set messages [read $channel]
close $channel
set warnings [regexp -all -line {^(Warning|Error)} $messages]
if {$warnings} {
  puts "FAIL  sta_$name  $warnings warnings while reading the SDC: [lindex [split [string trim $messages] \n] 0]"
} else {
  puts "PASS  sta_$name  motion_estimator_$name.sdc read without a warning"
}

# Drivers without a load (clock tree dummy loads, unused SRAM outputs) have no wire and
# so no parasitics; only a loaded driver must be annotated.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unloaded 0
set missing {}
foreach line [lrange [split $annotation \n] 1 end] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match Found* $pin_name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $pin_name]]
  if {$net in {"" NULL} || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unloaded
  } else {
    lappend missing $pin_name
  }
}
regexp {Found (\d+) partially unannotated} $annotation -> partial
if {![llength $missing] && $partial == 0} {
  puts "PASS  sta_$name  every loaded driver annotated from the SPEF ($unloaded drivers without a load)"
} else {
  puts "FAIL  sta_$name  [llength $missing] loaded drivers unannotated ([lrange $missing 0 2]), $partial partially"
}

report_checks -path_delay max -group_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {$clocks eq {cfg_clk core_clk} && $setup < 1e10 && $hold < 1e10} {
  puts "PASS  sta_$name  clocks $clocks timed"
  puts "INFO  sta_$name  worst setup [format %.1f $setup] ps, worst hold [format %.1f $hold] ps"
} else {
  puts "FAIL  sta_$name  clocks $clocks, worst setup $setup, worst hold $hold"
}
EOF
for corner in SS FF; do
  for mode in func shift; do
    (VIEW_CORNER=$corner VIEW_MODE=$mode sta -no_init -exit -threads 1 "$work/timing.tcl"
      echo "EXIT $?") > "$work/sta_${mode}_${corner,,}.out" 2>&1 &
  done
done
wait
sta_replay() {
  cat "$work/sta_$1.out"
  grep -q '^EXIT 0$' "$work/sta_$1.out"
}
for name in func_ss func_ff shift_ss shift_ff; do
  step "sta_$name" sta_replay "$name"
done

# both Liberty views in OpenSTA, as a top reads them: one instance of the block under a
# wrapper whose ports are the netlist's
"$python" - "$views/motion_estimator.v" "$work/views_top.v" <<'EOF'
import re
import sys

declarations = []
names = []
with open(sys.argv[1]) as netlist:
    for line in netlist:
        match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
        if match:
            declarations.append(line.strip())
            names.append(match.group(3))
        elif re.match(r"\s*(wire|[A-Za-z]\w*\s+\\?\S+\s*\()", line) and names:
            break
connections = ",\n    ".join(f".{name}({name})" for name in names)
with open(sys.argv[2], "w") as wrapper:
    wrapper.write(f"module views_top ({', '.join(names)});\n")
    wrapper.write("\n".join(f"  {line}" for line in declarations))
    wrapper.write(f"\n  motion_estimator u_block (\n    {connections});\nendmodule\n")
EOF
cat > "$work/liberty.tcl" <<'EOF'
define_corners ss ff
read_liberty -corner ss $::env(VIEWS)/motion_estimator_ss.lib
read_liberty -corner ff $::env(VIEWS)/motion_estimator_ff.lib
log_begin $::env(WORK)/link.log
read_verilog $::env(WORK)/views_top.v
link_design views_top
log_end
set channel [open $::env(WORK)/link.log]
set messages [read $channel]
close $channel
set warnings [regexp -all -line {^(Warning|Error)} $messages]
if {$warnings} {
  puts "FAIL  liberty  $warnings warnings while linking the block's ports to the Liberty cell: [lindex [split [string trim $messages] \n] 0]"
}

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]
set_propagated_clock [all_clocks]
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_full_name $port }] {^(core_clk|cfg_clk)$}]
foreach clock {core_clk cfg_clk} {
  set_input_delay 0 -clock $clock -add_delay [get_ports $data_inputs]
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

# One port of each interface on its own clock, with zero external delay, so that a
# setup check reads the period less the arc and a hold check the arc negated.
set period {core_clk 1000 cfg_clk 2000}
set missing 0
foreach {port clock} {
  fetch_tdata[0] core_clk fetch_tready core_clk vector_tready core_clk vector_tdata[0] core_clk
  pass_in_data[0] core_clk pass_out_data[0] core_clk pass_in_tag[0] core_clk pass_out_tag[0] core_clk
  axil_awaddr[0] cfg_clk axil_rdata[0] cfg_clk core_rst_n core_clk cfg_rst_n cfg_clk
} {
  set input [expr {[get_property [get_ports $port] direction] eq "input"}]
  foreach corner {ss ff} {
    foreach delay {max min} {
      set ends [expr {$input ? "-from" : "-to"}]
      set value ""
      foreach path [find_timing_paths $ends [get_ports $port] -path_delay $delay -scenes $corner \
                      -path_group $clock -group_path_count 4 -endpoint_path_count 4] {
        if {[get_name [get_property $path startpoint_clock]] eq $clock
            && [get_name [get_property $path endpoint_clock]] eq $clock} {
          set slack [get_property $path slack]
          set value [expr {$delay eq "max" ? [dict get $period $clock] - $slack : ($input ? -$slack : $slack)}]
          break
        }
      }
      set arc [expr {$input ? ($delay eq "max" ? "setup" : "hold") : "clock-to-output $delay"}]
      if {$value eq ""} {
        puts "FAIL  liberty  no $arc arc of $port on $clock at [string toupper $corner]"
        incr missing
      } else {
        puts "INFO  liberty  [string toupper $corner] $port $arc on $clock [format %.1f $value] ps"
      }
    }
  }
}
if {!$missing} {
  puts "PASS  liberty  setup, hold and clock-to-output arcs of every interface on core_clk and cfg_clk, SS and FF"
}

set bare {}
foreach port [get_ports $data_inputs] {
  if {![llength [find_timing_paths -from $port -path_delay min_max]]} {
    lappend bare [get_full_name $port]
  }
}
foreach port [all_outputs] {
  if {![llength [find_timing_paths -to $port -path_delay min_max]]} {
    lappend bare [get_full_name $port]
  }
}
# scan_enable is held low by case analysis in func, and both response codes and the vector
# word's reserved bits are tied low, so only those may be without an arc
set unexpected [lsearch -all -inline -not -regexp $bare {^(scan_enable|axil_bresp\[\d\]|axil_rresp\[\d\]|vector_tdata\[(31|62|63)\])$}]
if {[llength $unexpected]} {
  puts "FAIL  liberty  [llength $unexpected] ports without an arc: [lrange $unexpected 0 4]"
} else {
  puts "PASS  liberty  every port has an arc but the [llength $bare] constant ones: $bare"
}

if {[llength [find_timing_paths -from [get_ports pass_in_*] -to [get_ports pass_out_*] -path_delay min_max]]} {
  puts "FAIL  liberty  a combinational arc runs from pass_in to pass_out"
} else {
  puts "PASS  liberty  no combinational arc from pass_in to pass_out, both ends registered"
}

report_checks -from [get_ports {pass_in_data[0]}] -path_delay min -scenes ff -path_group core_clk -digits 1
report_checks -to [get_ports {pass_out_data[0]}] -path_delay max -scenes ss -path_group core_clk -digits 1
EOF
step liberty sta -no_init -exit -threads 1 "$work/liberty.tcl"

# GDS in KLayout
step gds "$python" - "$views" "$work" <<'EOF'
import os
import re
import sys

import klayout.db as db

views, work = sys.argv[1:3]
srams = ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x256"]
layout = db.Layout()
layout.read(os.path.join(views, "motion_estimator.gds"))
tops = [cell.name for cell in layout.top_cells()]
if tops != ["motion_estimator"]:
    print(f"FAIL  gds  top cells {tops}, expected motion_estimator alone")
    sys.exit(1)
top = layout.cell("motion_estimator")
box = top.dbbox()
print(f"INFO  gds  top cell motion_estimator, {layout.cells()} cells, extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")

with open(os.path.join(views, "motion_estimator.lef")) as lef:
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
if size:
    width, height = float(size.group(1)), float(size.group(2))
    if box.left >= -0.001 and box.bottom >= -0.001 and box.right <= width + 0.001 and box.top <= height + 0.001:
        print(f"PASS  gds  layout inside the abstract's {width} x {height} um outline")
    else:
        print(f"FAIL  gds  layout extent beyond the abstract's {width} x {height} um outline")
else:
    print("FAIL  gds  the abstract gives no outline to compare with")

# the vias of the routing are cells of their own, not instances of the netlist
counts = {}
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if not name.startswith("VIA"):
        counts[name] = counts.get(name, 0) + instance.size()
netlist = {}
counts_file = os.path.join(work, "counts_physical.txt")
if os.path.exists(counts_file):
    with open(counts_file) as file:
        netlist = {key: int(value) for key, value in (line.split() for line in file)}
for name in srams:
    cell = layout.cell(name)
    if cell is None:
        print(f"FAIL  gds  no cell {name}")
        continue
    placed = counts.get(name, 0)
    expected = netlist.get(name)
    if not cell.is_empty() or cell.child_cells():
        print(f"FAIL  gds  {name} has a layout, but the macros are delivered as references")
    elif expected is None or placed != expected:
        print(f"FAIL  gds  {placed} references to {name}, netlist has {expected}")
    else:
        print(f"PASS  gds  {name}: {placed} references to an empty cell")
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in srams]
if empty:
    print(f"FAIL  gds  {len(empty)} other cells without layout: {empty[:5]}")
else:
    print("PASS  gds  every other cell has a layout")
total = sum(counts.values())
if netlist.get("total") == total:
    print(f"PASS  gds  {total} cell instances besides the vias, as in the physical netlist")
else:
    print(f"FAIL  gds  {total} instances, physical netlist has {netlist.get('total')}")
EOF

echo "$passes passed, $failures failed; logs in $work"
[ "$failures" = 0 ]
