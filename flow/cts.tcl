source flow/corners.tcl
read_db $build/4_place.odb
read_sdc constraints/func.sdc

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [lmap pattern $::env(SYNTH_DONT_USE) { get_lib_cells */$pattern }]
set block [ord::get_db_block]

# the tree builder would put the SRAMs on a macro tree of their own, well ahead of their
# registers, so their clock pins are taken off and hung on the register tree afterwards
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    dict set sram_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
  }
}

# clock gates in the clock buffers' flavor; the RVT gates of the netlist slowed more than the
# buffers from FF to SS, so that gated and free branches were balanced at one corner only
foreach gate [get_cells -filter "ref_name =~ ICG*_ASAP7_75t_R" *] {
  replace_cell $gate [string range [get_property $gate ref_name] 0 end-1]$primary_vt
}

# tree
set clock_buffers [lmap size $::env(CTS_BUFFERS) { string cat BUF$size _ASAP7_75t_$primary_vt }]
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none -balance_levels \
  -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0]

# SRAM clocks: each goes back onto the net that fed it before the tree, now the root of
# its gated subtree, which leads the registers below it by the subtree's depth
foreach name [lsort [dict keys $sram_clocks]] {
  set net [$block findNet [dict get $sram_clocks $name]]
  [[$block findInst $name] findITerm clk] connect $net
}

# registers across an SRAM from their leaf buffer go to a leaf on their own side
source flow/clock_sides.tcl
clock_sides_repair $build/reports/clock_sides.txt

# SRAM leads and cfg_clk's insertion delay
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/clock_balance.tcl
report_clock_latencies $build/reports/cts_latency_tree.txt
write_db $build/5_1_tree.odb
