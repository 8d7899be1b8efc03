# ==============================================================================
# floorplan_setup.tcl : barred cells and router settings from the first step
# ==============================================================================

# The floorplan step already resizes cells, so the barred cells must hold
# from here on, not only from global placement.
set_dont_use $::env(DONT_USE_CELLS)

# The router's own settings, which it keeps in the design
if {[info exists ::env(ROUTER_SETTINGS)] && $::env(ROUTER_SETTINGS) ne ""} {
  source $::env(ROUTER_SETTINGS)
}

# The port selects, port AND cells and port buffers of the output queue stay
# as the RTL places them, so that repair keeps pix_out_ready one gate from
# its registers and the port outputs on cells without state-dependent arcs.
set port_selects {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_out_fifo\.u_[a-z_]+_(select|and|buffer)(\.|$)} [string map {\\ {}} [$inst getName]]]} {
    lappend port_selects [$inst getName]
  }
}
if {![llength $port_selects]} {
  utl::error FLW 124 "no port cells of the output queue found"
}
set_dont_touch [get_cells $port_selects]
puts "floorplan_setup: [llength $port_selects] port cells of the output queue kept"

# The tie pairs of the revision code stay as the RTL places them, through
# the floorplan's tie repair and its removal of dead logic, so that each
# bit keeps its driving tie and the open partner beside it.
set revision_ties {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_axi_slave\.u_revision\.g_bit\[([0-9]+)\]\.u_(high|low)$} [string map {\\ {}} [$inst getName]] -> bit side]} {
    dict lappend revision_ties $bit $inst
  }
}
if {![dict size $revision_ties]} {
  utl::error FLW 125 "no tie pair of the revision code found"
}
dict for {bit pair} $revision_ties {
  if {[llength $pair] != 2} {
    utl::error FLW 126 "revision bit $bit has [llength $pair] tie cells, not a pair"
  }
  foreach inst $pair {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}
puts "floorplan_setup: [dict size $revision_ties] tie pairs of the revision code kept"
