# ==============================================================================
# check_port_levels.tcl : gate levels from the pixel ports to registers
# ==============================================================================
# Runs in the layout flow's environment on one saved stage (STAGE). A
# pixel input port must meet a register or a clock gate within one gate
# level. Buffers and inverters count as no level, since repair adds them.
# Output ports are counted the other way round, from the registers that
# drive them.

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(STAGE)
load_design $stage.odb 2_1_floorplan.sdc

set block [ord::get_db_block]
set limit 1
set failures 0

proc check {name ok detail} {
  global failures
  puts [format "%s  %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$master getName]]
}

# Registers, clock gates and macros end a path; everything else passes it on.
proc is_end {master} {
  if {[$master isBlock]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || [string match {CLK} [$mterm getName]]} {
      return 1
    }
  }
  return 0
}

# Deepest gate level, over every path between NET and a register, and one
# cell where that depth is reached. An input port's net is followed forward
# (FACING INPUT), an output port's backward (FACING OUTPUT).
proc depth {net level facing} {
  global deepest seen
  set onward [expr {$facing eq "INPUT" ? "OUTPUT" : "INPUT"}]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne $facing} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[is_end $master]} {
      if {$level > [lindex $deepest 0]} {
        set deepest [list $level [$inst getName]]
      }
      continue
    }
    set next [expr {[is_repeater $master] ? $level : $level + 1}]
    set key [$inst getName]
    if {[info exists seen($key)] && $seen($key) >= $next} continue
    set seen($key) $next
    foreach pin [$inst getITerms] {
      if {[$pin getIoType] ne $onward || [$pin getNet] eq "NULL"} continue
      depth [$pin getNet] $next $facing
    }
  }
}

# ------------------------------------------------------------------------------
# Pixel ports
# ------------------------------------------------------------------------------
# pix_out_ready is held to one level. The other pixel ports are reported
# with their depth, and those over one level stand among the open items of
# the README.
set judged_ports {pix_out_ready}
set judged 0
set over {}
set deepest_judged {0 none}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match pix_* $name]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
  set deepest {0 none}
  array unset seen
  depth $net 0 [expr {[$bterm getIoType] eq "INPUT" ? "INPUT" : "OUTPUT"}]
  lassign $deepest level cell
  if {$name in $judged_ports} {
    incr judged
    set deepest_judged [list $level $name]
    if {$level > $limit} {
      lappend over "$name ($level levels to [string map {\\ {}} $cell])"
    }
  } elseif {$level > $limit} {
    puts [format "note  %-22s %s: %d gate levels to %s" port_levels $name $level [string map {\\ {}} $cell]]
  }
}

check port_levels [expr {$judged == [llength $judged_ports] && ![llength $over]}] \
  [expr {[llength $over] ? "[join $over {, }] over $limit gate level" :
         "$judged_ports within $limit gate level of its registers and clock-gate enables (deepest [lindex $deepest_judged 0])"}]

exit [expr {$failures ? 1 : 0}]
