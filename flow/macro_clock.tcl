# ==============================================================================
# macro_clock.tcl : the clock gate that a macro has of its own
# ==============================================================================

# The clock gate that drives a macro's clock pin and nothing else, or NULL.
# The halves of dcu_m128 each have one. The tree treats the gate as the
# macro's clock sink, so the gate leaves and rejoins the tree in its place.
proc macro_clock_gate {macro} {
  set net [[$macro findITerm clk] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set gate [$driver getInst]
  if {![regexp {^ICG} [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
    return NULL
  }
  return $gate
}

# The pin by which a macro hangs on the clock tree: its own gate's clock
# input, or else its clock pin
proc macro_clock_sink {macro} {
  set gate [macro_clock_gate $macro]
  if {$gate ne "NULL"} {
    return [$gate findITerm CLK]
  }
  return [$macro findITerm clk]
}

# dcu sets DCU_MACRO_GATE_TAPS: each macro's gate leaves the tree while it
# is built, as the macro's clock pin did in release 3.0, and is hung on a
# tap net of the register tree afterwards. Without it (dcu_m128) the tree
# builder balances the gates with the registers.
proc macro_gate_taps {} {
  return [expr {[info exists ::env(DCU_MACRO_GATE_TAPS)] && $::env(DCU_MACRO_GATE_TAPS)}]
}
