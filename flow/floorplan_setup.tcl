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
