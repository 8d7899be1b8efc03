# ==============================================================================
# revision_ties.tcl : revision tie pairs beside the read multiplexer
# ==============================================================================
# Sourced at the end of post_cts.tcl. Placement leaves the open partner of
# each pair wherever it fell, since nothing connects it, so each pair is set
# down next to the read multiplexer cell that its bit feeds, legalized and
# fixed there.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set pairs {}
foreach inst [$block getInsts] {
  if {[regexp {^u_axi_slave\.u_revision\.g_bit\[([0-9]+)\]\.u_(high|low)$} [string map {\\ {}} [$inst getName]] -> bit side]} {
    dict set pairs $bit $side $inst
  }
}
if {![dict size $pairs]} {
  utl::error FLW 185 "no tie pair of the revision code found"
}

proc tie_loads {inst} {
  set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

set placed {}
foreach bit [lsort -integer [dict keys $pairs]] {
  if {[dict size [dict get $pairs $bit]] != 2} {
    utl::error FLW 186 "revision bit $bit has no complete tie pair"
  }
  set high [dict get $pairs $bit high]
  set low  [dict get $pairs $bit low]
  set high_loads [tie_loads $high]
  set low_loads  [tie_loads $low]
  if {[llength $high_loads] && ![llength $low_loads]} {
    set driver $high
    set partner $low
    set loads $high_loads
  } elseif {[llength $low_loads] && ![llength $high_loads]} {
    set driver $low
    set partner $high
    set loads $low_loads
  } else {
    utl::error FLW 187 "revision bit $bit is not driven by exactly one of its tie cells"
  }

  # The driver goes just west of its first load, the partner west of it.
  set load_box [[[lindex $loads 0] getInst] getBBox]
  set width [[$driver getMaster] getWidth]
  set x [expr {[$load_box xMin] - $width}]
  set y [$load_box yMin]
  foreach inst [list $driver $partner] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    join_region $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
    set x [expr {$x - $width}]
  }
  lappend placed [list $bit $driver $partner [[lindex $loads 0] getInst]]
}

detailed_placement

foreach entry $placed {
  lassign $entry bit driver partner load
  foreach inst [list $driver $partner] {
    $inst setPlacementStatus FIRM
  }
  lassign [$driver getLocation] driver_x driver_y
  lassign [$partner getLocation] partner_x partner_y
  set load_box [$load getBBox]
  puts [format "revision_ties: bit %d driven by %s, partner %.2f um away, %.2f um from %s" $bit \
          [[$driver getMaster] getName] \
          [expr {(abs($driver_x - $partner_x) + abs($driver_y - $partner_y)) / double($dbu)}] \
          [expr {(abs($driver_x - [$load_box xMin]) + abs($driver_y - [$load_box yMin])) / double($dbu)}] \
          [$load getName]]
}
