# ==============================================================================
# pins.tcl : signal pins at their released positions
# ==============================================================================
# The pins were placed from the data flow for release 1.0, over the AXI
# slave on the north edge and in the west band between the group macros.
# Every later release keeps them, so that the block takes the same place in
# the chip floorplan. The pin placer that runs after this hook then finds
# no pin left to place.
source $::env(DCU_ROOT)/flow/pin_positions.tcl

set block [ord::get_db_block]
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 163 "[llength $unplaced] signal pins have no released position, such as [lrange $unplaced 0 2]"
}
puts "pins: every signal pin at its released position"
