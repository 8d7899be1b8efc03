# ==============================================================================
# eco_paths.tcl : slack of the new paths on sign-off's parasitics
# ==============================================================================

foreach library $::env(LIBRARIES) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design dcu

read_spef $::env(SPEF)
set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]

set delay [expr {$::env(CHECK) eq "setup" ? "max" : "min"}]
set stream [open $::env(ENDPOINTS)]
set endpoints [lsearch -all -inline -not [split [string trim [read $stream]] "\n"] {}]
close $stream
if {![llength $endpoints]} {
  puts "FAIL  $::env(ENDPOINTS) names no endpoint"
  exit 1
}

set worst ""
foreach pin $endpoints {
  set paths [find_timing_paths -to [get_pins $pin] -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    puts [format "%-6s %-6s %-6s %9s  %s" $::env(CHECK) $::env(MODE) $::env(CORNER) untimed $pin]
    continue
  }
  set path  [lindex $paths 0]
  set slack [get_property $path slack]
  puts [format "%-6s %-6s %-6s %9.1f  %s -> %s" $::env(CHECK) $::env(MODE) $::env(CORNER) $slack \
          [get_full_name [get_property $path startpoint]] $pin]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
if {$worst eq ""} {
  puts "FAIL  no new path is timed"
  exit 1
}
puts [format "worst  %-6s %-6s %-6s %9.1f" $::env(CHECK) $::env(MODE) $::env(CORNER) $worst]
