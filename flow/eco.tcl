# timing is judged like sign-off: the slow, typical and fast corners, one set of extraction
# rules for all three
set flow_corners {slow typical fast}
source flow/corners.tcl
read_db $build/7_route.odb
set_thread_count $::env(ROUTE_THREADS)

source $platform_dir/setRC.tcl
set_routing_layers -signal M2-$::env(TOP_SIGNAL_LAYER) -clock M4-$::env(TOP_SIGNAL_LAYER)
set_dont_use [lmap pattern $::env(SYNTH_DONT_USE) { get_lib_cells */$pattern }]
set reports $build/reports
set block [ord::get_db_block]

proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $::flow_corners {
    read_spef -corner $corner $spef
  }
}

# swaps between the threshold flavours: an RVT cell and its LVT twin have the same outline
# and pins, so a swap changes no wire and needs no routing
proc swap_cells {paths from to condition} {
  # the output pins are taken from every path first, since a swap, and a hold slack read
  # as well, invalidates the paths that the timer has handed out
  set outputs {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        dict set outputs [get_full_name $pin] 1
      }
    }
  }
  set picked {}
  foreach name [dict keys $outputs] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell]} {
      continue
    }
    set master [get_property $cell ref_name]
    if {[regexp {^(SDF|DFF|ICG|DLL)} $master] || ![regexp "^(.*_ASAP7_75t_)$from\$" $master -> stem]} {
      continue
    }
    if {![llength [get_lib_cells -quiet */$stem$to]] || ![expr $condition]} {
      continue
    }
    dict set picked [get_full_name $cell] [list $cell $stem$to]
  }
  dict for {name swap} $picked {
    replace_cell {*}$swap
  }
  return [dict size $picked]
}

# setup: RVT cells on a failing path become LVT, except where the cell's output has less
# hold slack than the guard: an LVT twin is 15 to 20% faster at FF as well, and the
# pass-through's input paths, which carry hold delays, are short of setup at SS and of hold
# at FF at once
set swap_hold_guard 15
proc swap_setup {margin} {
  set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin]
  set swapped [swap_cells $paths R L {[get_property $pin slack_min] > $::swap_hold_guard}]
  puts "setup swaps: $swapped cells on [llength $paths] paths"
  return $swapped
}

set routed_masters {}
foreach inst [$block getInsts] {
  dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}
extract_routed $build/eco_0.spef

# the SDC on the extracted wires, as sign-off reads it: read before them, at_mean_arrival
# took a reference register whose arrival at SS lay some 30 ps from the mean
set ::clock_tree_built 1
read_sdc constraints/func.sdc
report_corner_timing $reports/eco_0.txt

# setup swaps only: hold is repaired with margin before routing, and OpenSTA aborted in
# PathExpanded when this session expanded the routed design's hold paths
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set changed [swap_setup $::env(ECO_SETUP_MARGIN)]
  report_corner_timing $reports/eco_$round.txt
  if {!$changed} {
    break
  }
}
set last [expr {min($round, $::env(ECO_ROUNDS))}]

# hold: an endpoint under ECO_HOLD_MARGIN on the extracted routes gets a chain of delay cells
# at its pin, sized from the cells' fast-corner delay as before routing and only as long as
# its setup slack at the slow corner pays for with ECO_HOLD_SETUP_RESERVE to spare; the
# pins' own slacks are read, since expanding this session's hold paths aborted OpenSTA.
# The clock leaves of the pass-through's west column came out about 20 ps later against
# the mean at FF on the extracted routes than in the estimate that the stages before
# routing repair on (release run), which no margin there could pay for at SS.
source flow/hold_delays.tcl

# the smallest hold cell costs about 49 ps at SS, which some scan inputs cannot pay. These
# pins are judged here with the slow corner's cfg_clk phase window at FF too, so their
# hold need is overstated, and sign-off, one corner at a time, found one of them 4 ps short
# at TT; such an endpoint gets one BUFx2 instead, about 10 ps at FF. So does every endpoint
# that needs no more than that: an HB4xp67 put in for a need of 4.4 ps took 171 ps at SS
# behind the tree stage's own hold cell on a pass-through input, 59 ps past its setup slack
set eco_small_cell BUFx2_ASAP7_75t_R
set eco_small_delay 10

proc eco_hold_plan {margin reserve} {
  set plan {}
  set short {}
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || $slack >= $margin} {
      continue
    }
    set need [expr {$margin - $slack}]
    set chain {}
    if {$need > $::eco_small_delay} {
      set chain [hold_chain $need]
    }
    set setup [get_property $pin slack_max]
    while {[llength $chain] && [chain_delay $chain] * $::hold_cell_slow_ratio > $setup - $reserve} {
      set chain [lrange $chain 1 end]
    }
    if {![llength $chain] && $::eco_small_delay * $::hold_cell_slow_ratio <= $setup - $reserve} {
      set chain [list $::eco_small_cell]
    }
    if {![llength $chain]} {
      lappend short [get_full_name $pin]
      continue
    }
    lappend plan [list [get_full_name $pin] $chain [format %.1f $slack]]
  }
  puts [format "eco hold: %d endpoints under %.0f ps, %d short of setup slack%s" \
    [expr {[llength $plan] + [llength $short]}] $margin [llength $short] \
    [expr {[llength $short] ? ", for example [lindex $short 0]" : ""}]]
  return $plan
}
set hold_plan [eco_hold_plan $::env(ECO_HOLD_MARGIN) $::env(ECO_HOLD_SETUP_RESERVE)]
set plan_file [open $build/eco_hold.tcl w]
puts $plan_file "# written by flow/eco.tcl: pin, delay cells from the driver side, hold slack before (ps)"
foreach entry $hold_plan {
  puts $plan_file [concat hold_delay $entry]
}
close $plan_file

# the swaps go to the routed database in a session of its own (flow/eco_apply.tcl), because
# extraction drops the router's patches from the database that it runs on
set swaps [open $build/eco_swaps.tcl w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $routed_masters [$inst getName]] && [dict get $routed_masters [$inst getName]] ne $master} {
    puts $swaps [list swap [$inst getName] $master]
  }
}
close $swaps
tee -quiet -file $reports/eco_paths.txt {report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1}
puts [exec cat $reports/eco_$last.txt]
