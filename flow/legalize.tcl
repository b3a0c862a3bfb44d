# The legalizer keeps every cell out of a region that is not in its group, so the cells
# that placement, the tree and repair leave inside a pass-through column join its group
# before each legalization.
proc join_column_groups {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
          continue
        }
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
        }
      }
    }
    puts "[$group getName]: [llength [$group getInsts]] cells"
  }
}

proc legalize {} {
  join_column_groups
  detailed_placement
}

# the pass-through columns hold their stages through placement; once the tree is built the
# stages stay where they are, and the hold delays in front of them need the room that the
# legalizer would not give inside a column's group
proc release_columns {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    puts "[$group getName]: released with [llength [$group getInsts]] cells"
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
      odb::dbRegion_destroy $region
    }
  }
}
