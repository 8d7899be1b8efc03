# ==============================================================================
# pre_cts.tcl : clock wire estimate and macros off the tree
# ==============================================================================

# Every legalization of this stage first lets the cells in a region join it.
source $::env(DCU_ROOT)/flow/region_members.tcl

# Clock nets are routed on M5 and above, far below the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# The SRAM clock pins leave the clock net while the tree is built. The tree
# builder would otherwise put the macros on a tree of their own, clocked far
# from the registers that drive them. post_cts.tcl hangs them on the register
# tree. A macro behind a gate of its own stays on the tree in dcu_m128, which
# balances its pin with the registers through the gate, and post_cts.tcl
# gives it its lead from there. In dcu the gate's clock pin leaves instead,
# and the gate is hung on the register tree as the macro's own clock cell.
source $::env(DCU_ROOT)/flow/macro_clock.tcl
set block [ord::get_db_block]
set ::macro_clock_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[macro_clock_gate $inst] ne "NULL" && ![macro_gate_taps]} continue
  set pin [macro_clock_sink $inst]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 151 "macro [$inst getName] has no clock"
  }
  dict set ::macro_clock_nets [$inst getName] [$net getName]
  $pin disconnect
}
puts "pre_cts: [dict size $::macro_clock_nets] macro clock pins taken off the clock nets"

# ------------------------------------------------------------------------------
# Common points above related clock gates
# ------------------------------------------------------------------------------
source $::env(DCU_ROOT)/flow/clock_points.tcl

# ------------------------------------------------------------------------------
# Placement regions, off while the tree is built
# ------------------------------------------------------------------------------
lift_regions
