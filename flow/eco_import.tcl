# ==============================================================================
# eco_import.tcl : spliced ECO layout into the flow's database
# ==============================================================================

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)

# The spare gates and ties left, and the revision ties, keep dont_touch.
set taken {}
set stream [open $::env(ECO_TAKEN)]
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "instance\t*" $line]} continue
  lappend taken [lindex [split $line "\t"] 0]
}
close $stream

set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] || [string match *.u_revision.* $name]} {
    if {$name in $taken} continue
    if {[[$inst getMaster] isSequential]} continue
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "eco_import: [llength [$block getInsts]] cells, $kept spares and ties kept under dont_touch"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
