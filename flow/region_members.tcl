# ==============================================================================
# region_members.tcl : cells standing in a placement region join its group
# ==============================================================================
# Legalization keeps every cell that is not in a region's group out of the
# region. Global placement and the repairs put unnamed glue cells, such as
# the inverters behind the knot read registers and the address multiplexers
# at the macro pins, and their own buffers inside the bank regions, where
# their nets want them, and legalization then moved them up to 54 um, onto
# the strip between two regions (trial r60). So every legalization of the
# flow first lets each such cell join the group of the region that holds
# its centre. Sourced by each stage before its first legalization.

proc join_regions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![$inst isPlaced]} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    foreach box $boxes {
      lassign $box left bottom right top group
      if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "region_members: $joined cells joined the group of the region that holds them"
}

if {[info commands ::dcu_legalize] eq ""} {
  rename ::detailed_placement ::dcu_legalize
  proc ::detailed_placement {args} {
    join_regions
    uplevel 1 [list ::dcu_legalize {*}$args]
  }
}

# The tree builder legalizes its own buffers and keeps them out of every
# region, so the buffers and leaves of the bank pairs' trees stood in the
# 2 um strips between a channel box and its half band, up to 30 um from
# their gates and registers (trial r64). The regions are lifted while the
# tree is built and set again, with every cell that stands in them, before
# the repair behind it.
proc lift_regions {} {
  set block [ord::get_db_block]
  set ::lifted_regions {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    lappend ::lifted_regions [list [$region getName] [$group getName] $boxes [$group getInsts]]
  }
  foreach entry $::lifted_regions {
    lassign $entry region_name group_name
    odb::dbGroup_destroy [$block findGroup $group_name]
    odb::dbRegion_destroy [$block findRegion $region_name]
  }
  puts "region_members: [llength $::lifted_regions] regions lifted while the tree is built"
}

proc restore_regions {} {
  set block [ord::get_db_block]
  foreach entry $::lifted_regions {
    lassign $entry region_name group_name boxes members
    set region [odb::dbRegion_create $block $region_name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $group_name]
    foreach inst $members {
      $group addInst $inst
    }
  }
  puts "region_members: [llength $::lifted_regions] regions set again"
  join_regions
}
