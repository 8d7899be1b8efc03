# ==============================================================================
# scan_enable_paths.tcl : timed paths from scan_en in mode shift
# ==============================================================================

set failed 0
proc fail {item text} {
  puts "FAIL  $item  $text"
  set ::failed 1
}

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

set corner $::env(CORNER)

# ------------------------------------------------------------------------------
# Scan enable pins, found through the repeater tree of scan_en
# ------------------------------------------------------------------------------
set port [get_ports -quiet scan_en]
if {$port eq ""} {
  fail scan_en/port "the netlist has no port scan_en"
  exit 1
}

set enable_pins {}
set other_pins {}
set repeaters 0
set front [list [get_nets scan_en]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        incr repeaters
        lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[regexp {^(SDF|ICG)} $master] && [get_property $pin lib_pin_name] eq "SE"} {
        lappend enable_pins [get_full_name $pin]
      } else {
        lappend other_pins "[get_full_name $pin] ($master)"
      }
    }
  }
  set front $next
}

# The scan chain check holds the polarity. Any other gate on the tree would
# make scan_en a functional input.
if {[llength $other_pins]} {
  fail scan_en/tree "scan_en reaches [llength $other_pins] pins that are neither a repeater nor a scan enable, first [lrange $other_pins 0 3]"
}
if {![llength $enable_pins]} {
  fail scan_en/tree "scan_en reaches no scan enable pin"
  exit 1
}
set kinds [dict create flop 0 gate 0]
foreach pin $enable_pins {
  set kind($pin) [expr {[string match ICG* [get_property [get_cells -of_objects [get_pins $pin]] ref_name]] ? "gate" : "flop"}]
  dict incr kinds $kind($pin)
}
puts "scan_en: [llength $enable_pins] scan enable pins ([dict get $kinds flop] scan flops, [dict get $kinds gate] clock gates) through $repeaters repeaters at $corner"

# ------------------------------------------------------------------------------
# One timed path to each pin, setup and hold
# ------------------------------------------------------------------------------
# Each pin needs its own path from scan_en. A port held by case analysis
# starts none, so a mode that holds scan_en fails here.
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -from $port -path_delay $delay -group_path_count [expr {[llength $enable_pins] + 1}] \
               -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  array unset slack
  array unset clock
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack($endpoint) [get_property $path slack]
    set clock($endpoint) [get_property [get_property $path endpoint_clock] name]
  }

  set untimed {}
  foreach pin $enable_pins {
    if {![info exists slack($pin)]} {
      lappend untimed $pin
    }
  }
  if {[llength $untimed]} {
    fail scan_en/$check/$corner "[llength $untimed] of [llength $enable_pins] scan enable pins have no timed $check path from scan_en, first [lrange $untimed 0 2]"
    continue
  }

  # Worst pin of each capturing clock and of each kind of cell
  array unset worst
  foreach pin $enable_pins {
    foreach key [list $clock($pin) $kind($pin)] {
      if {![info exists worst($key)] || $slack($pin) < [lindex $worst($key) 0]} {
        set worst($key) [list $slack($pin) $pin]
      }
    }
  }
  set pins_of $kinds
  foreach pin $enable_pins {
    dict incr pins_of $clock($pin)
  }
  foreach key [lsort [array names worst]] {
    lassign $worst($key) value pin
    puts [format "%-6s %-3s %-9s %6d pins %9.1f ps  %s" $check $corner $key [dict get $pins_of $key] $value $pin]
  }
  puts "scan_en: $check at $corner timed to each of the [llength $enable_pins] pins"
}

exit $failed
