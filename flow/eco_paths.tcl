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

# In func every input must be timed. In shift the data inputs are not, and
# neither is any register behind a clock gate, whose SE held at 1 passes no
# edge in this timer: sign-off times those, so they are only listed here.
set worst ""
set faults {}
foreach pin $endpoints {
  set paths [find_timing_paths -to [get_pins $pin] -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    puts [format "%-6s %-6s %-6s %9s  %s" $::env(CHECK) $::env(MODE) $::env(CORNER) untimed $pin]
    if {$::env(MODE) ne "shift"} {
      lappend faults "$pin untimed"
    }
    continue
  }
  set path  [lindex $paths 0]
  set slack [get_property $path slack]
  puts [format "%-6s %-6s %-6s %9.1f  %s -> %s" $::env(CHECK) $::env(MODE) $::env(CORNER) $slack \
          [get_full_name [get_property $path startpoint]] $pin]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  if {$slack < 0.0} {
    lappend faults [format "%s %.1f ps" $pin $slack]
  }
}
set name "new_paths/$::env(CHECK)/$::env(MODE)/$::env(CORNER)"
if {$worst eq ""} {
  puts "FAIL  $name  no new path is timed"
  exit 1
}
if {[llength $faults]} {
  puts [format "FAIL  %s  %d endpoints: %s" $name [llength $faults] [join [lrange $faults 0 3] ", "]]
  exit 1
}
puts [format "PASS  %s  %d endpoints, worst %.1f ps" $name [llength $endpoints] $worst]
