# ==============================================================================
# macro_place.tcl : group and knot SRAMs placed from the data flow
# ==============================================================================
# Group macros G0 to G2 stand in a column against the west edge, mirrored so
# that their pins face the front end. Plane 0 knot macros run along the north
# edge and plane 1 along the south edge. The two macros of a pair face each
# other across a channel, the first mirrored and the second not.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set core_width  [expr {$core_right - $core_left}]

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------
set halo          2.0
set channel       20.0
set knot_start    [expr {60.0 / 198.0}]
set knot_end      [expr {175.0 / 198.0}]

# Macros go on the grid of the cell sites and M5 tracks in x, and of the M4
# tracks in y, so that their M4 pins sit on tracks.
set grid_x 0.432
set grid_y 0.048

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# ------------------------------------------------------------------------------
# Find the macros
# ------------------------------------------------------------------------------
set group_macros {}
set knot_macros  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {u_group_lookup.*g_macro\[([0-9]+)\]} $name -> index]} {
    dict set group_macros $index $inst
  } elseif {[regexp {u_knot_store.*g_plane\[([0-9]+)\].*g_bank\[([0-9]+)\]} $name -> plane bank]} {
    dict set knot_macros $plane,$bank $inst
  } else {
    utl::error FLW 111 "fakeram_256x64 instance $name belongs to no group or knot bank"
  }
}
if {[dict size $group_macros] != 3 || [dict size $knot_macros] != 8} {
  utl::error FLW 112 "expected 3 group and 8 knot macros, found [dict size $group_macros] and [dict size $knot_macros]"
}

set master        [[dict get $group_macros 0] getMaster]
set macro_width   [expr {[$master getWidth] / double($dbu)}]
set macro_height  [expr {[$master getHeight] / double($dbu)}]

# The halo is kept by the rows, which tapcell cuts around it, and by a
# placement blockage, since global placement would else spread cells into it.
proc place {inst x y orientation} {
  global dbu halo block core
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set margin [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $margin, [$core xMin])}] [expr {max([$box yMin] - $margin, [$core yMin])}] \
    [expr {min([$box xMax] + $margin, [$core xMax])}] [expr {min([$box yMax] + $margin, [$core yMax])}]
  puts [format "macro %-48s %-2s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# ------------------------------------------------------------------------------
# Group macros: west column, G0 at the top, pins to the east (MY)
# ------------------------------------------------------------------------------
set core_height [expr {$core_top - $core_bottom}]
set column_gap  [expr {max(0.0, ($core_height - 3 * $macro_height) / 2.0)}]
set y [expr {$core_top + $column_gap}]
foreach index {0 1 2} {
  set y [snap_down [expr {$y - $column_gap - $macro_height}] $grid_y]
  if {$y < $core_bottom - 1e-6} {
    utl::error FLW 113 "the core is too low for the column of group macros"
  }
  place [dict get $group_macros $index] [snap $core_left $grid_x] $y MY
}

# ------------------------------------------------------------------------------
# Knot macros: plane 0 north, plane 1 south, two facing pairs in each
# ------------------------------------------------------------------------------
set pair_width [expr {2 * $macro_width + $channel}]
set row_end    [expr {$core_left + $knot_end * $core_width}]
set row_start  [expr {min($core_left + $knot_start * $core_width, $row_end - 2 * $pair_width - 2 * $halo)}]

foreach plane {0 1} {
  if {$plane == 0} {
    set y [snap_down [expr {$core_top - $macro_height}] $grid_y]
  } else {
    set y [expr {ceil($core_bottom / $grid_y - 1e-6) * $grid_y}]
  }
  foreach {first second pair_left} [list 0 1 $row_start 2 3 [expr {$row_end - $pair_width}]] {
    set x_first  [snap $pair_left $grid_x]
    set x_second [snap [expr {$pair_left + $macro_width + $channel}] $grid_x]
    place [dict get $knot_macros $plane,$first]  $x_first  $y MY
    place [dict get $knot_macros $plane,$second] $x_second $y R0
  }
}
