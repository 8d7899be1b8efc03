# ==============================================================================
# router_settings.tcl : laypnr settings kept in the design from the floorplan on
# ==============================================================================
# laypnr stores these in the database, so they hold for every later step.

# Registers are checked one to one against the RTL, so none is copied, and
# the gates before reset inputs stay provable.
set_opt_config -copy_registers off -keep_reset_gates 1

# Every port that switches keeps a buffer of its own, as sign-off asks.
set_opt_config -keep_port_buffers 1
