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
