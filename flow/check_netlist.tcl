# ==============================================================================
# check_netlist.tcl : hand-off netlist, SPEF and SDC read back
# ==============================================================================

set failed 0
proc fail {item text} {
  puts "FAIL  handoff/$item  $text"
  set ::failed 1
}

# ------------------------------------------------------------------------------
# Netlist linked with the kit and macro libraries
# ------------------------------------------------------------------------------
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design dcu

set instances [llength [get_cells *]]
set macros [llength [get_cells -filter "ref_name == fakeram_256x64" *]]
if {$macros != 11} {
  fail netlist "$macros fakeram_256x64 instances, expected 11"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# Drivers of dangling nets and unconnected outputs (unused macro read bits,
# full-adder carries) have no parasitics and count for nothing. Every driver
# that has a load must be annotated, apart from a handful.
read_spef $::env(SPEF)
with_output_to_variable report { report_parasitic_annotation -report_unannotated }

set dangling 0
set loaded {}
foreach line [split $report "\n"] {
  if {![string match " *" $line]} continue
  set pin [get_pins -quiet [string trim $line]]
  if {$pin eq ""} {
    set pin [get_ports -quiet [string trim $line]]
  }
  set net [expr {$pin eq "" ? "NULL" : [$pin net]}]
  if {$net eq "NULL" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr dangling
  } else {
    lappend loaded [string trim $line]
  }
}
if {[llength $loaded] > $::env(UNANNOTATED_LIMIT)} {
  fail spef "[llength $loaded] loaded nets without parasitics, first [lrange $loaded 0 4]"
}

# ------------------------------------------------------------------------------
# Ports, for the LEF and Liberty checks
# ------------------------------------------------------------------------------
set ports {}
foreach port [get_ports *] {
  if {[$port is_bus]} continue
  lappend ports [list [get_full_name $port] [get_property $port direction]]
}
if {[info exists ::env(PORTS)]} {
  set channel [open $::env(PORTS) w]
  puts $channel [join [lsort -index 0 $ports] "\n"]
  close $channel
}

# ------------------------------------------------------------------------------
# Constraints: every object that they name exists
# ------------------------------------------------------------------------------
# One mode a session, because OpenSTA can crash after an input delay with a
# reference pin is replaced, as the next mode would do.
set sdc $::env(SDC)
sta::redirect_string_begin
set status [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
if {$status} {
  fail sdc "[file tail $sdc] stops: $error"
} elseif {[regexp -line {^Warning.*} $messages warning]} {
  fail sdc "[file tail $sdc]: $warning"
}

if {!$failed} {
  puts [format "PASS  handoff/netlist  %d instances, %d macros, %d ports" $instances $macros [llength $ports]]
  puts [format "PASS  handoff/spef     %d loaded nets unannotated, %d dangling drivers left out" [llength $loaded] $dangling]
  puts [format "PASS  handoff/sdc      %s read, every name found" [file tail $sdc]]
}
exit $failed
