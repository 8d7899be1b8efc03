# ==============================================================================
# spare_rule.tcl : name prefix and tied clock of the spare cells
# ==============================================================================
# Sourced by the scan scripts and the own checks that count flops.

set ::spare_prefix spare_

# A scan flop is a spare only if it carries the prefix and its clock pin is
# on a net that a tie cell alone drives. Every other scan flop must be
# clocked, and the scripts that sort flops by clock still stop on it.
proc is_spare_flop {inst} {
  if {[string first $::spare_prefix [$inst getName]] != 0} {
    return 0
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return 0
  }
  set net [$clock getNet]
  if {[llength [$net getBTerms]]} {
    return 0
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  return [expr {[llength $drivers] == 1 && [regexp {^TIE(HI|LO)x} [[[lindex $drivers 0] getMaster] getName]]}]
}
