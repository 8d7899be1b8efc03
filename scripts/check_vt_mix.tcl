#!/usr/bin/env tclsh
# ==============================================================================
# check_vt_mix.tcl : share of SLVT cells in a netlist
# ==============================================================================
# check_vt_mix.tcl NETLIST.v [LIMIT_PERCENT]
# Counts the standard-cell instances by threshold flavor. Taps, fillers and
# decaps carry no logic and are left out; macros are not standard cells.

set limit 25.0
if {[llength $argv] < 1 || [llength $argv] > 2} {
  puts stderr "usage: check_vt_mix.tcl NETLIST.v \[LIMIT_PERCENT\]"
  exit 2
}
lassign $argv netlist given
if {$given ne ""} {
  set limit $given
}
if {![file readable $netlist] || [file size $netlist] == 0} {
  puts "FAIL  vt_mix  $netlist is missing or empty"
  exit 1
}

set channel [open $netlist]
set counts {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*([A-Za-z0-9_]+)_ASAP7_75t_(R|L|SL)\s+\S} $line -> cell flavor]} {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
    dict incr counts $flavor
  }
}
close $channel

set total [tcl::mathop::+ 0 {*}[dict values $counts]]
if {$total == 0} {
  puts "FAIL  vt_mix  no standard cells found in $netlist"
  exit 1
}
set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set share [expr {100.0 * $slvt / $total}]
set detail [format "%d of %d cells SLVT, %.1f %% (limit %.0f %%)" $slvt $total $share $limit]
if {$share > $limit} {
  puts "FAIL  vt_mix  $detail"
  exit 1
}
puts "PASS  vt_mix  $detail"
