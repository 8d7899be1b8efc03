#!/usr/bin/env tclsh
# ==============================================================================
# check_tie_pairs.tcl : revision tie pairs in a final DEF
# ==============================================================================
# check_tie_pairs.tcl LAYOUT.def PACKAGE.sv
# Each bit of the revision code (the low byte of BLOCK_ID) must be driven
# by the tie cell of its value, with the other tie of its pair open beside
# it.

# A metal-only change moves the bit's wire from one tie to its partner on
# the lowest layers. The pair is set down abutting, 0.162 um apart, and
# fixed once legalized, so only that legalization can part it. 2 um (four
# routing cells of 0.57 um, seven rows) keeps the move local and lies far
# below the 20 um to the nearest spare group, whose tie would serve as well.
set pair_limit 2.0

if {[llength $argv] != 2} {
  puts stderr "usage: check_tie_pairs.tcl LAYOUT.def PACKAGE.sv"
  exit 2
}
lassign $argv def_file package_file
foreach file [list $def_file $package_file] {
  if {![file readable $file] || [file size $file] == 0} {
    puts "FAIL  tie_pairs  $file is missing or empty"
    exit 1
  }
}

set channel [open $package_file]
set text [read $channel]
close $channel
if {![regexp {BLOCK_ID\s*=\s*32'h([0-9A-Fa-f_]+)\s*;} $text -> digits]} {
  puts "FAIL  tie_pairs  no BLOCK_ID in $package_file"
  exit 1
}
set revision [expr {[scan [string map {_ {}} $digits] %x] & 0xff}]

# ------------------------------------------------------------------------------
# Tie cells and the nets on their outputs
# ------------------------------------------------------------------------------
set units ""
set ties {}
set tie_nets {}
set section ""
set statement ""
set channel [open $def_file]
while {[gets $channel line] >= 0} {
  if {$units eq "" && [regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} continue
  if {[regexp {^(COMPONENTS|NETS) } $line -> section]} continue
  if {[regexp {^END (COMPONENTS|NETS)} $line]} {
    set section ""
    continue
  }
  if {$section eq "COMPONENTS"} {
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\))?} $line -> name master status x y]} {
      set name [string map {\\ {}} $name]
      if {[regexp {^u_axi_slave\.u_revision\.g_bit\[(\d+)\]\.u_(high|low)$} $name -> bit side]} {
        dict set ties $bit $side [list $name $master $status $x $y]
      }
    }
  } elseif {$section eq "NETS"} {
    if {[regexp {^\s*-\s} $line]} {
      set statement $line
    } elseif {$statement ne ""} {
      append statement " " $line
    }
    if {$statement ne "" && [regexp {\+|;} $line]} {
      set head [lindex [split $statement +] 0]
      if {[string first u_revision $head] >= 0} {
        set net [lindex $head 1]
        set pins [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $head]
        foreach {whole inst pin} $pins {
          dict set tie_nets [string map {\\ {}} $inst] [expr {[llength $pins] / 3 - 1}]
        }
      }
      set statement ""
    }
  }
}
close $channel
if {$units eq ""} {
  puts "FAIL  tie_pairs  no UNITS line in $def_file"
  exit 1
}

# ------------------------------------------------------------------------------
# One pair a bit
# ------------------------------------------------------------------------------
set failures 0
proc verdict {item ok detail} {
  global failures
  puts [format "%s  %-8s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr failures
  }
}

for {set bit 0} {$bit < 8} {incr bit} {
  set value [expr {($revision >> $bit) & 1}]
  set item "bit_$bit"
  if {![dict exists $ties $bit high] || ![dict exists $ties $bit low]} {
    verdict $item 0 "value $value: no tie pair of the revision code"
    continue
  }
  set driver  [dict get $ties $bit [expr {$value ? "high" : "low"}]]
  set partner [dict get $ties $bit [expr {$value ? "low" : "high"}]]
  lassign $driver driver_name driver_master driver_status driver_x driver_y
  lassign $partner partner_name partner_master partner_status partner_x partner_y
  set loads [expr {[dict exists $tie_nets $driver_name] ? [dict get $tie_nets $driver_name] : 0}]
  set open  [expr {![dict exists $tie_nets $partner_name] || [dict get $tie_nets $partner_name] == 0}]
  if {$driver_status eq "UNPLACED" || $partner_status eq "UNPLACED"} {
    verdict $item 0 "value $value: the pair is not placed"
    continue
  }
  set gap [expr {(abs($driver_x - $partner_x) + abs($driver_y - $partner_y)) / double($units)}]
  set detail [format "value %d: %s drives %d pins, %s %s at %.2f um (limit %.1f)" $value $driver_master $loads \
                $partner_master [expr {$open ? "open" : "connected"}] $gap $pair_limit]
  verdict $item [expr {$loads > 0 && $open && $gap <= $pair_limit}] $detail
}

if {$failures} {
  puts "check_tie_pairs: $failures of 8 revision bits without their tie pair, revision 0x[format %02x $revision]"
  exit 1
}
puts "check_tie_pairs: all 8 revision bits on their tie pairs, revision 0x[format %02x $revision]"
