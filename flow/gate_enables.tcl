# ==============================================================================
# gate_enables.tcl : macro gate enables timed on the built tree
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(STAGE)
load_design $stage.odb $stage.sdc

set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ($stage.spef)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set ::clock_tree_built 1
source [expr {[info exists ::env(DCU_CONSTRAINTS)] ? $::env(DCU_CONSTRAINTS) : "$::env(DCU_ROOT)/constraints"}]/dcu_func.sdc
set_propagated_clock [all_clocks]

source $::env(DCU_ROOT)/flow/macro_clock.tcl
set block [ord::get_db_block]
puts "gate_enables: stage $stage, $parasitics, slow corner"

# ------------------------------------------------------------------------------
# Setup at each macro gate's enable
# ------------------------------------------------------------------------------
# Placement reads these paths on ideal clocks, while the gate is clocked
# ahead of the registers that launch its enable.
set gates 0
set worst ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set gate [macro_clock_gate $inst]
  if {$gate eq "NULL"} continue
  incr gates
  set pin [get_pins "[$gate getName]/ENA"]
  set path  [lindex [find_timing_paths -to $pin -path_delay max -scene slow] 0]
  set setup [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  puts [format "gate_enables: %-48s setup %7.1f ps from %s" \
          [regsub {\.u_sram\.u_macro$} [string map {\\ {}} [$inst getName]] {}] $setup [string map {\\ {}} $start]]
  if {$worst eq "" || $setup < $worst} {
    set worst $setup
  }
}
if {!$gates} {
  puts "FAIL  gate_enables: no macro has a clock gate of its own"
  exit 1
}
puts [format "gate_enables: %d macro gates, worst enable setup %.1f ps at SS" $gates $worst]
