# ==============================================================================
# spare_cells.tcl : spare gate groups for metal-only changes
# ==============================================================================
# Sourced at the end of post_cts.tcl, after the repair behind the built tree,
# so that neither the tree nor the repair sees the spares.

source $::env(DCU_ROOT)/flow/spare_rule.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Group contents and pitch
# ------------------------------------------------------------------------------
# Two neighbouring groups hold a change the size of revision 1.1 (11 gates,
# 2 flops and a hold buffer). The core is cut into tiles no larger than
# 28.3 um a side, so that every point of a tile lies within 20 um of its
# middle, and each tile that holds logic gets one group at its logic.
set spare_radius 20.0
set spare_cells {
  nand2_1 NAND2x1_ASAP7_75t_L
  nand2_2 NAND2x1_ASAP7_75t_L
  nor2_1  NOR2x1_ASAP7_75t_L
  nor2_2  NOR2x1_ASAP7_75t_L
  inv     INVx1_ASAP7_75t_L
  buf     BUFx2_ASAP7_75t_L
  ao21    AO21x1_ASAP7_75t_L
  oa21    OA21x2_ASAP7_75t_L
  xor2    XOR2x1_ASAP7_75t_L
  ao22    AO22x1_ASAP7_75t_L
  flop    SDFHx1_ASAP7_75t_L
}
set spare_tie TIELOx1_ASAP7_75t_L

if {[info procs join_region] eq ""} {
  utl::error FLW 181 "spare_cells.tcl needs join_region of post_cts.tcl"
}

set core [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set tile_limit  [expr {$spare_radius * sqrt(2.0)}]
set columns     [expr {int(ceil($core_width / $tile_limit))}]
set rows        [expr {int(ceil($core_height / $tile_limit))}]
set tile_width  [expr {$core_width / $columns}]
set tile_height [expr {$core_height / $rows}]

# ------------------------------------------------------------------------------
# Logic cells by tile
# ------------------------------------------------------------------------------
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    return 0
  }
  return [expr {[string first $::spare_prefix [$inst getName]] != 0}]
}

proc cell_centre {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set logic {}
set tiles {}
set area_before 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set area_before [expr {$area_before + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  if {![is_logic $inst]} continue
  lassign [cell_centre $inst] x y
  lappend logic [list $x $y [$inst getName]]
  set column [expr {min($columns - 1, int(($x - $core_left) / $tile_width))}]
  set row    [expr {min($rows - 1, int(($y - $core_bottom) / $tile_height))}]
  dict lappend tiles "$column $row" [list $x $y $inst]
}

# ------------------------------------------------------------------------------
# Group places
# ------------------------------------------------------------------------------
# A group stands at the logic cell nearest to the middle of the span of
# its tile's logic, so that it lands among the cells that it may serve, not
# on a macro, and as near to the tile's far cells as the logic allows.
proc nearest_to_middle {entries} {
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set best ""
  set nearest ""
  foreach entry $entries {
    set gap [expr {hypot([lindex $entry 0] - $middle_x, [lindex $entry 1] - $middle_y)}]
    if {$nearest eq "" || $gap < $nearest} {
      set nearest $gap
      set best [lrange $entry 0 1]
    }
  }
  return $best
}

set anchors {}
foreach key [lsort -dictionary [dict keys $tiles]] {
  lassign $key column row
  dict set anchors "${::spare_prefix}${column}_$row" [nearest_to_middle [dict get $tiles $key]]
}

# Every placement region gets a group of its own, among its members, where
# no tile's group has landed in it.
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} continue
  set covered 0
  foreach box [$region getBoundaries] {
    dict for {name anchor} $anchors {
      lassign $anchor x y
      set x [expr {round($x * $dbu)}]
      set y [expr {round($y * $dbu)}]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set covered 1
      }
    }
  }
  if {$covered} continue
  set members [lmap inst [$group getInsts] {concat [cell_centre $inst] $inst}]
  if {[llength $members]} {
    dict set anchors "${::spare_prefix}[$group getName]" [nearest_to_middle $members]
  }
}

# A cell at the edge of a tile whose logic lies off its middle can still be
# farther than the radius from every group. Such cells get a group of their
# own, the farthest first, until none is left. The aim keeps 1 um for the
# legalization of the groups.
set aim [expr {$spare_radius - 1.0}]
set distances {}
foreach entry $logic {
  lassign $entry x y
  set nearest ""
  dict for {name anchor} $anchors {
    set gap [expr {hypot($x - [lindex $anchor 0], $y - [lindex $anchor 1])}]
    if {$nearest eq "" || $gap < $nearest} {
      set nearest $gap
    }
  }
  lappend distances $nearest
}
for {set extra 1} {$extra <= 20} {incr extra} {
  set farthest [lindex [lsort -real -decreasing -indices $distances] 0]
  if {[lindex $distances $farthest] <= $aim} break
  set anchor [lrange [lindex $logic $farthest] 0 1]
  dict set anchors "${::spare_prefix}extra_$extra" $anchor
  set distances [lmap entry $logic distance $distances {
    expr {min($distance, hypot([lindex $entry 0] - [lindex $anchor 0], [lindex $entry 1] - [lindex $anchor 1]))}
  }]
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
set row_height 0.27
set row_length 3.0
set groups {}
dict for {name anchor} $anchors {
  lassign $anchor anchor_x anchor_y
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] "${name}_tie"]
  set low [odb::dbNet_create $block "${name}_low"]
  [$tie findITerm L] connect $low
  set placed [list $tie]
  foreach {kind master_name} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 182 "no cell $master_name in the libraries"
    }
    set inst [odb::dbInst_create $block $master "${name}_$kind"]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        $iterm connect $low
      }
    }
    lappend placed $inst
  }

  # Side by side in rows of about 3 um, legalized below
  set x [expr {$anchor_x - $row_length / 2.0}]
  set y $anchor_y
  foreach inst $placed {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    if {$x + $width > $anchor_x + $row_length / 2.0} {
      set x [expr {$anchor_x - $row_length / 2.0}]
      set y [expr {$y + $row_height}]
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    join_region $inst $anchor_x $anchor_y
    set x [expr {$x + $width}]
  }

  # The tree builder stops at a flop under dont_touch, so only the gates and
  # the tie get it.
  foreach inst $placed {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  dict set groups $name $placed
}

global_connect
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set centres {}
set regions {}
set flops 0
set cells 0
set moved 0.0
dict for {name placed} $groups {
  set xs {}
  set ys {}
  foreach inst $placed {
    lassign [cell_centre $inst] x y
    lappend xs $x
    lappend ys $y
    incr cells
    if {[[$inst getMaster] isSequential]} {
      if {![is_spare_flop $inst]} {
        utl::error FLW 183 "spare flop [$inst getName] does not have its clock tied"
      }
      incr flops
    }
    set group [$inst getGroup]
    dict set regions [expr {$group eq "NULL" ? "none" : [$group getName]}] $name 1
  }
  set spot [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  lappend centres $spot
  lassign [dict get $anchors $name] anchor_x anchor_y
  set moved [expr {max($moved, hypot([lindex $spot 0] - $anchor_x, [lindex $spot 1] - $anchor_y))}]
}

set worst 0.0
set worst_cell ""
set beyond 0
foreach entry $logic {
  lassign $entry x y name
  set nearest ""
  foreach spot $centres {
    set gap [expr {hypot($x - [lindex $spot 0], $y - [lindex $spot 1])}]
    if {$nearest eq "" || $gap < $nearest} {
      set nearest $gap
    }
  }
  if {$nearest > $spare_radius} {
    incr beyond
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell $name
  }
}

set area_after 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set area_after [expr {$area_after + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
puts [format "spare_cells: %d x %d tiles of %.1f x %.1f um, %d groups, %d cells (%d flops, %d ties)" \
        $columns $rows $tile_width $tile_height [dict size $groups] $cells $flops [dict size $groups]]
puts [format "spare_cells: group middles at most %.1f um from their places after legalization" $moved]
puts [format "spare_cells: cell area %.1f to %.1f um2 (+%.2f %% of the core)" $area_before $area_after \
        [expr {100.0 * ($area_after - $area_before) / ($core_width * $core_height)}]]
puts [format "spare_cells: %d logic cells, the farthest %.1f um from a group (%s), %d beyond %.0f um" \
        [llength $logic] $worst $worst_cell $beyond $spare_radius]
foreach region [lsort [dict keys $regions]] {
  puts "spare_cells: region $region holds [dict size [dict get $regions $region]] groups"
}
estimate_parasitics -placement
