source flow/views.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design motion_estimator

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
# the core outline is frozen at the RTL freeze (53% of the frozen netlist's cells and
# macros, 1.5:1); the utilization is whatever the present netlist gives inside it
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin $::env(CORE_MARGIN)
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
puts [format "core %.3f x %.3f um: %.1f um2 of cells and %.1f um2 of macros, utilization %.3f" $core_width $core_height $cell_area $macro_area [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

proc find_macros {master_name path_pattern expected} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $path_pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != $expected} {
    error "found [llength $names] instances of $master_name at $path_pattern, expected $expected"
  }
  return [lsort -dictionary $names]
}

# place_macro puts the pins on the M4 tracks and may move a macro up by part of a pitch,
# so a macro that then crosses the core's top edge is placed again one pitch lower
proc place_sram {name x y orientation} {
  global core_y1 dbu
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [[ord::get_db_block] findInst $name]
  set overshoot [expr {double([[$inst getBBox] yMax]) / $dbu - $core_y1}]
  if {$overshoot > 1e-6} {
    set snapped_x [expr {double([[$inst getBBox] xMin]) / $dbu}]
    set snapped_y [expr {double([[$inst getBBox] yMin]) / $dbu - 0.048}]
    $inst setPlacementStatus NONE
    place_macro -macro_name $name -location [list $snapped_x $snapped_y] -orientation $orientation -exact
  }
}

proc master_size {name} {
  global dbu
  set master [[ord::get_db] findMaster $name]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# window banks: three mirrored pairs flush with the north edge, pins facing the pair's channel
set banks [find_macros fakeram_256x128 *window_bank*.u_ram 6]
lassign [master_size fakeram_256x128] bank_width bank_height
set pair_width [expr {2 * $bank_width + $::env(BANK_CHANNEL)}]
set pair_gap [expr {($core_width - 3 * $pair_width) / 4}]
if {$pair_gap < $::env(PASS_COLUMN_MIN)} {
  error [format "core is %.1f um wide, too narrow for three bank pairs and the pass-through columns" $core_width]
}
set bank_y [expr {$core_y1 - $bank_height}]
set channels {}
for {set pair 0} {$pair < 3} {incr pair} {
  set x [expr {$core_x0 + $pair_gap + $pair * ($pair_width + $pair_gap)}]
  place_sram [lindex $banks [expr {2 * $pair}]] $x $bank_y MY
  place_sram [lindex $banks [expr {2 * $pair + 1}]] [expr {$x + $bank_width + $::env(BANK_CHANNEL)}] $bank_y R0
  lappend channels [list [expr {$x + $bank_width}] [expr {$x + $bank_width + $::env(BANK_CHANNEL)}]]
}

# vector memories side by side at the south-west corner, pins facing each other
set vector_memories [find_macros fakeram_256x64 *vector_memory*.u_ram 2]
lassign [master_size fakeram_256x64] vector_width vector_height
place_sram [lindex $vector_memories 0] $core_x0 $core_y0 MY
place_sram [lindex $vector_memories 1] [expr {$core_x0 + $vector_width + $::env(VECTOR_CHANNEL)}] $core_y0 R0
set south_west_end [expr {$core_x0 + 2 * $vector_width + $::env(VECTOR_CHANNEL)}]

# cadence history at the south-east corner, pins toward the centre
set history [find_macros fakeram7_64x256 *cadence_history*.u_ram 1]
lassign [master_size fakeram7_64x256] history_width history_height
place_sram $history [expr {$core_x1 - $history_width}] $core_y0 R0
set south_east_end [expr {$core_x1 - $history_width}]

# taps, with the rows cut back around the macros
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_$primary_vt \
  -endcap_master TAPCELL_ASAP7_75t_$primary_vt \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# pins by interface
proc ports_like {args} {
  set found {}
  foreach pattern $args {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
  }
  if {![llength $found]} {
    error "no port matches $args"
  }
  return [get_ports [lmap name [lsort -dictionary $found] { string map {[ \[ ] \]} $name }]]
}

set middle_channel [lindex $channels 1]
set centre [expr {($core_x0 + $core_x1) / 2}]
set bank_band "[format %.3f $bank_y]-[format %.3f $core_y1]"
set_io_pin_constraint -pin_names [ports_like fetch_*] \
  -region top:[format %.3f [expr {[lindex $middle_channel 0] - 4}]]-[format %.3f [expr {[lindex $middle_channel 1] + 4}]]
set_io_pin_constraint -pin_names [ports_like pass_in_*] -region left:$bank_band
set_io_pin_constraint -pin_names [ports_like pass_out_*] -region right:$bank_band
set_io_pin_constraint -pin_names [ports_like vector_*] \
  -region bottom:[format %.3f [expr {$south_west_end + 4}]]-[format %.3f [expr {$centre - 6}]]
set_io_pin_constraint -pin_names [ports_like core_clk cfg_clk core_rst_n cfg_rst_n] \
  -region bottom:[format %.3f [expr {$centre - 4}]]-[format %.3f [expr {$centre + 4}]]
set axil_end [expr {$centre + 0.6 * ($south_east_end - $centre)}]
set_io_pin_constraint -pin_names [ports_like axil_*] \
  -region bottom:[format %.3f [expr {$centre + 6}]]-[format %.3f $axil_end]
set_io_pin_constraint -pin_names [ports_like scan_*] \
  -region bottom:[format %.3f [expr {$axil_end + 2}]]-[format %.3f [expr {$south_east_end - 4}]]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

# scan flops: SDFHx1 has pins D, SI, SE and only QN, so it replaces the mapped DFFHQN one for one;
# odb does the swap because OpenROAD's scan_replace crashes on this platform
set scan_enable [$block findNet scan_enable]
if {$scan_enable eq "NULL"} {
  error "no scan_enable net"
}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  set scan_inst [odb::dbInst_create $block [$db findMaster $::env(SCAN_CELL)_ASAP7_75t_$vt] ${name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "scan: $swapped flops swapped to $::env(SCAN_CELL), $kept left out"

# pass-through columns level with the banks: stage 1 beside the west edge and stage 2
# beside the east edge, so that the crossing between them runs over the banks; the
# regions are inclusive, so other cells may use the space that the stages leave
proc pass_column {name pattern x0 x1} {
  global block dbu bank_y core_y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($bank_y * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {!$count} {
    error "no instance matches $pattern"
  }
  puts "$name: $count cells"
}
set west_bank [[$block findInst [lindex $banks 0]] getBBox]
set east_bank [[$block findInst [lindex $banks end]] getBBox]
pass_column pass_west $::env(PASS_STAGE_WEST) $core_x0 [expr {double([$west_bank xMin]) / $dbu - $::env(MACRO_HALO)}]
pass_column pass_east $::env(PASS_STAGE_EAST) [expr {double([$east_bank xMax]) / $dbu + $::env(MACRO_HALO)}] $core_x1

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
report_design_area
write_db $build/2_floorplan.odb
