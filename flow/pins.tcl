# ==============================================================================
# pins.tcl : pin sides from the data flow
# ==============================================================================
# Pixels enter on the west and leave on the east. AXI4-Lite, clocks, resets
# and scan stand together on the north edge above the AXI slave, in the gap
# between the group macro column and the first knot macro.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getDieArea]
set halo  2.0

# ------------------------------------------------------------------------------
# North window
# ------------------------------------------------------------------------------
# Pins above a macro can only leave along the strip between the macro and
# the die edge, or over the macro on M6, which crowds both. The window is the
# widest stretch of the north edge between x = 10 and 60 um that no macro
# along the north edge covers.
set covered {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$core yMax] - [$box yMax] > 5 * $dbu} continue
  lappend covered [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box xMax] / double($dbu) + $halo}]]
}
set window {}
set start 10.0
foreach span [concat [lsort -real -index 0 $covered] {{60.0 60.0}}] {
  lassign $span left right
  set end [expr {min($left, 60.0)}]
  if {![llength $window] || $end - $start > [lindex $window 1] - [lindex $window 0]} {
    set window [list $start $end]
  }
  set start [expr {max($start, $right)}]
  if {$start >= 60.0} break
}
lassign $window north_left north_right
if {$north_right - $north_left < 15.0} {
  utl::error FLW 161 [format "the north edge has no stretch of 15 um free of macros (widest %.1f to %.1f um)" \
                        $north_left $north_right]
}

# ------------------------------------------------------------------------------
# Sides
# ------------------------------------------------------------------------------
set west  {}
set east  {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[string match pix_in_* $name]} {
    lappend west $name
  } elseif {[string match pix_out_* $name]} {
    lappend east $name
  } else {
    lappend north $name
  }
}

set_io_pin_constraint -pin_names $west  -region left:*
set_io_pin_constraint -pin_names $east  -region right:*
set_io_pin_constraint -pin_names $north -region [format "top:%.2f-%.2f" $north_left $north_right]
puts [format "pins: %d west, %d east, %d north between x = %.2f and %.2f um" \
        [llength $west] [llength $east] [llength $north] $north_left $north_right]
