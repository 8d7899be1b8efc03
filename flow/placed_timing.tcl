# ==============================================================================
# placed_timing.tcl : setup paths of a placed stage by pipeline stage
# ==============================================================================
# Runs in the layout flow's environment on one saved stage (STAGE), with the
# flow's constraints, ideal clocks and placement parasitics at the slow
# corner. Scan flops, clock gates, derates and uncertainty are in the
# netlist and the constraints.

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(STAGE)
load_design $stage.odb 2_1_floorplan.sdc
estimate_parasitics -placement

set limit [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 20000}]
set shown [expr {[info exists ::env(SHOWN)] ? $::env(SHOWN) : 25}]

# Register groups: bit indices, generate indices and the mapped cell's
# suffix dropped, so that the eight knot channels share one name.
proc register_group {pin} {
  set name [get_full_name $pin]
  regsub {/[A-Za-z0-9_]+$} $name {} name
  regsub -all {\\} $name {} name
  regsub {\$_[A-Za-z0-9_]+$} $name {} name
  regsub {_reg$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub -all {\.[0-9]+\.} $name {.*.} name
  return $name
}

set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count $limit \
             -endpoint_path_count 1 -slack_max 0.0]
set period [get_property [get_clocks core_clk] period]

puts [format "placed_timing: stage %s, core_clk %.1f ps" $stage $period]
puts [format "placed_timing: setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints%s" \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [llength $paths] \
        [expr {[llength $paths] >= $limit ? " (first $limit read)" : ""}]]
puts [format "placed_timing: hold WNS %.1f ps" [sta::worst_slack -min]]

# ------------------------------------------------------------------------------
# Failing endpoints by start and end group
# ------------------------------------------------------------------------------
array set count {}
array set worst {}
foreach path $paths {
  set key "[register_group [get_property $path startpoint]] -> [register_group [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![info exists count($key)]} {
    set count($key) 0
    set worst($key) $slack
  }
  incr count($key)
  set worst($key) [expr {min($worst($key), $slack)}]
}

set rows {}
foreach key [array names count] {
  lappend rows [list $worst($key) $count($key) $key]
}
puts ""
puts [format "%10s %9s  %s" "worst ps" endpoints "start group -> end group"]
foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$shown - 1}]] {
  lassign $row slack number key
  puts [format "%10.1f %9d  %s" $slack $number $key]
}
puts [format "placed_timing: %d groups of failing paths" [llength $rows]]

# ------------------------------------------------------------------------------
# Worst path in full
# ------------------------------------------------------------------------------
if {[llength $paths]} {
  puts ""
  report_checks -path_delay max -format full -fields {fanout cap slew} -digits 1
}
