source flow/platform.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set views $build/views
file mkdir $views $build/handoff
read_db $build/6_final.odb
set block [ord::get_db_block]

# abstract
write_abstract_lef -bloat_occupied_layers $build/handoff/bloated.lef

# The bloated abstract closes every layer that holds a shape, M8 and M9 included. The
# top may route on M8 and M9 between the block's straps, so those two layers are opened
# again, with the M8 straps as obstructions and only the supply pins on M9.
set microns [expr {double([$block getDbUnitsPerMicron])}]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        lappend straps [format "     RECT  %g %g %g %g ;" [expr {[$box xMin] / $microns}] \
          [expr {[$box yMin] / $microns}] [expr {[$box xMax] / $microns}] [expr {[$box yMax] / $microns}]]
      }
    }
  }
}
if {![llength $straps]} {
  error "no M8 supply straps in the database"
}

set channel [open $build/handoff/bloated.lef]
set lines [split [read $channel] \n]
close $channel
set output {}
set in_obstruction 0
set skip 0
foreach line $lines {
  if {[string trim $line] eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skip [expr {$layer in {M8 M9}}]
    if {$skip} {
      continue
    }
  } elseif {$in_obstruction && [string trim $line] eq "END"} {
    lappend output "    LAYER M8 ;" {*}$straps
    set in_obstruction 0
    set skip 0
  } elseif {$skip} {
    continue
  }
  lappend output $line
}
set channel [open $views/motion_estimator.lef w]
puts -nonewline $channel [join $output \n]
close $channel

# netlists, logical and with every cell and supply
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views/motion_estimator.v
write_verilog -include_pwr_gnd $views/motion_estimator_physical.v

# The kit has one set of extraction rules and no corner variants, so one SPEF serves the
# slow and the fast view alike.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/motion_estimator.spef

# the header's date is left out, so that a build repeats byte for byte
set channel [open $views/motion_estimator.spef]
set spef [read $channel]
close $channel
if {![regsub {\*DATE "[^"\n]*"} $spef {*DATE "not recorded"} spef]} {
  error "no *DATE line in $views/motion_estimator.spef"
}
set channel [open $views/motion_estimator.spef w]
puts -nonewline $channel $spef
close $channel
