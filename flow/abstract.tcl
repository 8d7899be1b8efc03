# ==============================================================================
# abstract.tcl : abstract LEF of the final layout
# ==============================================================================

read_db $::env(ODB)
write_abstract_lef -bloat_occupied_layers $::env(OUT)

# M9 holds only the VDD and VSS straps, which are the block's pins, so its
# obstruction is dropped. Over the whole die it would stop the top's own M9
# straps at the block edge, and no layer above can reach the pins.
set channel [open $::env(OUT)]
set lines [split [read $channel] "\n"]
close $channel

set kept {}
set in_obstruction 0
set skipping 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set skipping 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skipping [expr {$layer eq "M9"}]
  }
  if {!$skipping} {
    lappend kept $line
  }
}

set channel [open $::env(OUT) w]
puts -nonewline $channel [join $kept "\n"]
close $channel
