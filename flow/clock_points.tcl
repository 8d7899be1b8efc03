# ==============================================================================
# clock_points.tcl : common tree points above related clock gates
# ==============================================================================

# The blend's pixel and beat delay chains shift from one gated stage to the
# next on every pixel, and the bank sums cross into the east strip between
# the banks' last stage gates and the blend's edge-12 gate. Launch and
# capture registers of these shifts sit behind different gates, so their
# hold margin is spent on the clock paths that the two gates do not share.
# Each such set of gates is driven from one buffer placed at their centre,
# which the tree builder balances with the time behind it, so that the
# shared clock path reaches down to that buffer, at most one tree level
# above the gates. The buffer is kept from the builder, which copied it in
# run r41. Its net is left to the builder: kept whole, a single point over
# the whole chain and the transfer took the tree to 332 ps (trial r43).

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc plain {name} {
  return [string map {\\ {}} $name]
}

# ------------------------------------------------------------------------------
# Clock gates beside their registers
# ------------------------------------------------------------------------------
# The placer puts a clock gate between its enable logic and its registers,
# and in run r41 a tenth of the gates stood 23 to 37 um from the centre of
# their registers, so that the gate's whole subtree was built from there. A
# gate whose registers lie within 45 um of each other, and whose centre it
# misses by more than 10 um, is moved to that centre. Gates over wider
# spans, such as the blend's edge-12 gate over the pixel delay line, stay.
set gate_reach 10.0
set gate_span  45.0

# In dcu a macro's own gate is placed beside the macro's clock pin once the
# tree is built (post_cts.tcl), so it is left where it is here.
set own_gates {}
if {[macro_gate_taps]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [macro_clock_gate $inst] ne "NULL"} {
      lappend own_gates [[macro_clock_gate $inst] getName]
    }
  }
}

set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
  if {[lsearch -exact $own_gates [$inst getName]] >= 0} continue
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs [expr {$x / double($dbu)}]
    lappend ys [expr {$y / double($dbu)}]
  }
  if {![llength $xs]} continue
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [$inst getLocation] gate_x gate_y
  set distance [expr {abs($gate_x / double($dbu) - $x) + abs($gate_y / double($dbu) - $y)}]
  if {$span > $gate_span || $distance <= $gate_reach} continue
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  incr moved
}
puts "clock_points: $moved clock gates moved to the centre of their registers"

# ------------------------------------------------------------------------------
# Common points
# ------------------------------------------------------------------------------
# $patterns match the plain names of the clock gates' instances.
proc common_point {name patterns cell {keep_net 1}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set pins {}
  foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
    foreach pattern $patterns {
      if {[regexp $pattern [plain [$inst getName]]]} {
        lappend pins [$inst findITerm CLK]
        break
      }
    }
  }
  if {[llength $pins] < 2} {
    utl::error FLW 171 "common point $name matches [llength $pins] clock gates"
  }

  set nets [lsort -unique [lmap pin $pins {[$pin getNet] getName}]]
  if {[llength $nets] != 1} {
    utl::error FLW 172 "clock gates of $name lie on [llength $nets] nets before the tree"
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap pin $pins {lindex [[$pin getInst] getLocation] 0}]] / double([llength $pins]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap pin $pins {lindex [[$pin getInst] getLocation] 1}]] / double([llength $pins]))}]

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net    [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[lindex $pins 0] getNet]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells $name]
  if {$keep_net} {
    set_dont_touch [get_nets "${name}_net"]
  }
  puts [format "clock_points: %s (%s) drives %d clock gates from %.1f, %.1f um" \
          $name [regsub {_ASAP7_75t_[A-Z]+$} $cell {}] [llength $pins] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ------------------------------------------------------------------------------
# Blend delay chains, edges 4 to 11, in the west band
# ------------------------------------------------------------------------------
common_point clock_blend_delay {{^u_blend\.g_gate\[([4-9]|1[01])\]\.}} BUFx8_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Bank sums into the east strip: the banks' edge 11 and the blend's edge 12
# ------------------------------------------------------------------------------
common_point clock_east_transfer {{^g_mac\[[0-7]\]\.u_bank_mac\.g_gate\[11\]\.} {^u_blend\.g_gate\[12\]\.}} \
  BUFx12f_ASAP7_75t_L 0
