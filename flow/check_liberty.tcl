# ==============================================================================
# check_liberty.tcl : timing view of one corner read back
# ==============================================================================

set failed 0
proc fail {text} {
  puts "FAIL  handoff/liberty_$::env(CORNER)  $text"
  set ::failed 1
}

read_liberty $::env(LIB)
set library dcu_$::env(CORNER)
set cell [get_lib_cells -quiet $library/dcu]
if {$cell eq ""} {
  fail "no cell dcu in library $library"
  exit 1
}

# ------------------------------------------------------------------------------
# Pins against the ports of the final netlist
# ------------------------------------------------------------------------------
set channel [open $::env(PORTS)]
set expected [dict create {*}[join [split [string trim [read $channel]] "\n"]]]
close $channel

set found {}
foreach pin [get_lib_pins -quiet $library/dcu/*] {
  if {[$pin is_bus] || [$pin is_pwr_gnd]} continue
  dict set found [get_name $pin] [get_property $pin direction]
}

set missing [lmap name [dict keys $expected] { expr {[dict exists $found $name] ? [continue] : $name} }]
set extra   [lmap name [dict keys $found] { expr {[dict exists $expected $name] ? [continue] : $name} }]
set turned  [lmap name [dict keys $expected] {
  expr {[dict exists $found $name] && [dict get $found $name] ne [dict get $expected $name] ? $name : [continue]}
}]
if {[llength $missing]} { fail "[llength $missing] ports without a pin: [lrange $missing 0 7]" }
if {[llength $extra]}   { fail "[llength $extra] pins that are no port: [lrange $extra 0 7]" }
if {[llength $turned]}  { fail "[llength $turned] pins of the wrong direction: [lrange $turned 0 7]" }

# ------------------------------------------------------------------------------
# Operating point of the kit's library of the same corner
# ------------------------------------------------------------------------------
proc operating_point {path} {
  set channel [open $path]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set head [read $channel 200000]
  close $channel
  set point {}
  foreach key {nom_voltage nom_temperature} {
    if {![regexp "$key\\s*:\\s*(\[-0-9.\]+)" $head -> value]} {
      return ""
    }
    lappend point [expr {double($value)}]
  }
  return $point
}
set model_point [operating_point $::env(LIB)]
set kit_point   [operating_point $::env(KIT_LIB)]
if {$model_point eq "" || $model_point ne $kit_point} {
  fail "operating point {$model_point} (voltage, temperature) differs from the kit's {$kit_point}"
}

# ------------------------------------------------------------------------------
# Clock arcs and timing checks
# ------------------------------------------------------------------------------
set channel [open $::env(LIB)]
set text [read $channel]
close $channel
set clocked [regexp -all {timing_type\s*:\s*rising_edge} $text]
set checks  [regexp -all {timing_type\s*:\s*(setup|hold)_rising} $text]
set outputs [llength [dict keys [dict filter $expected value output]]]
if {$clocked < $outputs} {
  fail "$clocked clock-to-output arcs for $outputs outputs"
}
if {$checks == 0} {
  fail "no setup or hold checks"
}

if {!$failed} {
  puts [format "PASS  handoff/liberty_%s  cell dcu, %d pins, %d clock arcs, %d checks, %.2f V %.0f C" \
    $::env(CORNER) [dict size $found] $clocked $checks {*}$model_point]
}
exit $failed
