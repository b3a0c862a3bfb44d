# a port whose net reaches logic other than a buffer or an inverter gets a buffer of its
# own beside it; timing repair runs with -skip_buffer_removal from then on, since it would
# take these out again
proc buffer_bare_ports {tag} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk cfg_clk}} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      if {![regexp {^(BUF|HB|INV|CKINV)} $cell]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    # just inside the core, so that a buffer beside a pass-through column joins the column
    set box [$bterm getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set inset [expr {[ord::microns_to_dbu 0.5]}]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    set name ${tag}_[incr count]
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name
      continue
    }

    # an output's net may also feed logic inside (a scan output is a flop's QN), so its
    # buffer drives the port alone; the port keeps its net, whose name a netlist writer
    # gives to the port, and the driver and the inner loads move to a new one
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
    set inner [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  puts "port buffers $tag: $count"
}

