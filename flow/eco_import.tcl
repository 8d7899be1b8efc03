# ==============================================================================
# eco_import.tcl : spliced ECO layout into the flow's database
# ==============================================================================

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)

# The dont_touch flags of the patched database, which DEF does not carry
set block [ord::get_db_block]
set cells 0
set nets  0
set stream [open $::env(ECO_DONT_TOUCH)]
foreach line [split [read $stream] "\n"] {
  if {$line eq ""} continue
  lassign [split $line "\t"] kind name
  if {$kind eq "inst"} {
    set object [$block findInst $name]
    incr cells
  } else {
    set object [$block findNet $name]
    incr nets
  }
  if {$object eq "NULL"} {
    utl::error FLW 261 "eco_import: no $kind $name for its dont_touch"
  }
  $object setDoNotTouch 1
}
close $stream
puts "eco_import: [llength [$block getInsts]] cells, dont_touch on $cells cells and $nets nets"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
