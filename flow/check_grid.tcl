# ==============================================================================
# check_grid.tcl : each supply net one grid from its pins to every placed cell
# ==============================================================================
# Run after the grid is built, while only taps and macros are placed.

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    utl::error FLW 141 "the $net grid is cut off: $message"
  }
  puts "check_grid: $net reaches every macro and tap"
}
