# ==============================================================================
# worst_paths.tcl : worst setup or hold paths of the final layout
# ==============================================================================

foreach library $::env(LIBRARIES) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design dcu

# The parasitics come first: the port budgets count from the mean clock
# arrival, which the constraints measure when they are read.
read_spef $::env(SPEF)
set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Worst endpoints, one path each
# ------------------------------------------------------------------------------
set delay [expr {$::env(CHECK) eq "setup" ? "max" : "min"}]
set paths [find_timing_paths -path_delay $delay -group_path_count $::env(COUNT) \
             -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
if {![llength $paths]} {
  puts "FAIL  no $::env(CHECK) path was found"
  exit 1
}
# Each path group gives its own worst paths, so they are sorted together.
set rows {}
foreach path $paths {
  lappend rows [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                  [get_full_name [get_property $path endpoint]]]
}
puts [format "%-6s %-6s %9s  %s" check corner slack_ps "startpoint -> endpoint"]
foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$::env(COUNT) - 1}]] {
  lassign $row slack start end
  puts [format "%-6s %-6s %9.1f  %s -> %s" $::env(CHECK) $::env(CORNER) $slack $start $end]
}
