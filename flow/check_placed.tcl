# ==============================================================================
# check_placed.tcl : the placed design's constraints, macros and supplies
# ==============================================================================
# The flow fails on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set failures 0

proc check {name ok detail} {
  global failures
  puts [format "%s  %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}

# ------------------------------------------------------------------------------
# Constraints, read afresh
# ------------------------------------------------------------------------------
utl::redirectStringBegin
read_sdc $::env(DCU_SDC)
set messages [utl::redirectStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|does nothing|matches nothing)} $messages]
check sdc_matches [expr {$unmatched == 0}] "$unmatched constraints that match nothing"

estimate_parasitics -placement
utl::redirectStringBegin
check_setup -unconstrained_endpoints
set report [utl::redirectStringEnd]
set unconstrained [regexp -all -line {^\s+\S} $report]
check constrained [expr {$unconstrained == 0}] "$unconstrained unconstrained endpoints"

# ------------------------------------------------------------------------------
# Macros: fixed, inside the core, apart
# ------------------------------------------------------------------------------
set core [$block getCoreArea]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} ||
      [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal [$inst getName]
  }
  foreach other $macros {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
        [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] on [$other getName]"
    }
  }
  lappend macros $inst
}
check macros [expr {![llength $illegal]}] \
  [expr {[llength $illegal] ? [lrange $illegal 0 3] : "[llength $macros] macros fixed, inside the core and apart"}]

# ------------------------------------------------------------------------------
# Supplies: every supply pin on its net (the grid itself is checked once built)
# ------------------------------------------------------------------------------
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
check supply_pins [expr {$loose == 0}] "$loose supply pins on no net"

if {$failures} {
  puts "check_placed: $failures checks failed"
  exit 1
}
