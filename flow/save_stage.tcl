# ==============================================================================
# save_stage.tcl : DEF of a saved stage, and the placed netlist and summary
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(STAGE)
load_design $stage.odb 2_1_floorplan.sdc

write_def $::env(RESULTS_DIR)/$stage.def
if {$stage ne "3_3_place_gp"} {
  exit 0
}

# ------------------------------------------------------------------------------
# Placed netlist, and a copy without the scan outputs for the equivalence check
# ------------------------------------------------------------------------------
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/$stage.v

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/$stage.eq.v

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
estimate_parasitics -placement
set summary [open $::env(REPORTS_DIR)/place_summary.txt w]

set log [open $::env(LOG_DIR)/3_3_place_gp.log]
set overflow "-"
foreach line [split [read $log] "\n"] {
  if {[regexp -nocase {overflow[^0-9]*([0-9]+\.[0-9]+)} $line -> value]} {
    set overflow $value
  }
}
close $log

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  incr cells
}

puts $summary [format "stage          %s" $stage]
puts $summary [format "instances      %d" $cells]
puts $summary [format "utilization    %.1f %%" [expr {100.0 * $cell_area / $core_area}]]
puts $summary [format "overflow       %s" $overflow]
puts $summary [format "setup WNS      %.1f ps" [sta::worst_slack -max]]
puts $summary [format "setup TNS      %.1f ps" [sta::total_negative_slack -max]]
puts $summary [format "hold WNS       %.1f ps" [sta::worst_slack -min]]
close $summary
