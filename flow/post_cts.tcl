# ==============================================================================
# post_cts.tcl : macro clocks, tree matching, port budgets and repair
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The placement regions, lifted while the tree was built, come back with
# the tree's cells that stand in them.
restore_regions

set macro_lead    40.0
set clock_buffer  BUFx4_ASAP7_75t_L
set delay_buffer  BUFx2_ASAP7_75t_L
set crossing_aim  -10.0
set delay_cell    BUFx2_ASAP7_75t_L

# Rising-edge clock arrival at a pin, midway between early and late, in ps.
proc clock_arrival {pin clock {scene slow}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc clock_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {CLK clk}} {
      return $iterm
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] ok x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ------------------------------------------------------------------------------
# Crossing registers of core_clk and axi_clk
# ------------------------------------------------------------------------------
# Registers at either end of a path between the two clocks, with the clock
# of each, found from the timer's paths in both directions.
proc crossing_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach {from to} {axi_clk core_clk core_clk axi_clk} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
      foreach {point clock} [list [get_property $end startpoint] $from [get_property $end endpoint] $to] {
        set name [get_full_name [get_cells -of_objects $point]]
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} continue
        dict set found $clock $name $inst
      }
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Input registers ahead of the tree
# ------------------------------------------------------------------------------
# The input delays count from the mean clock arrival, so the hold of the
# registers that the pixel input pins reach was padded by about 250 buffers
# in run r32. The clock gate above each such register, or the
# register itself where it has none, is moved from its net to the net that
# drives that net's buffer, which clocks it one tree level earlier. Crossing
# registers keep their place, since the two trees are matched at them.
# Sign-off holds port registers within 40 ps of the mean arrival.
estimate_parasitics -placement

proc port_registers {patterns} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set match 1
      }
    }
    if {!$match} continue
    set front [list [$bterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
      set next {}
      foreach net $front {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[[$inst getMaster] isSequential]} {
            if {![regexp {^ICG} [[$inst getMaster] getName]]} {
              dict set found [$inst getName] $inst
            }
            continue
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set front $next
    }
  }
  return [dict values $found]
}

# The clock gate on a register's clock path, or the register itself
proc lead_cell {register} {
  set net [[clock_pin_of $register] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq ""} break
  }
  return $register
}

# Registers below a clock gate, through the buffers of its subtree
proc gated_registers {gate} {
  set found {}
  set front [list [[$gate findITerm GCLK] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] isSequential]} {
          lappend found $load
        } elseif {[regexp {^BUF} [[$load getMaster] getName]]} {
          lappend next [[$load findITerm Y] getNet]
        }
      }
    }
    set front $next
  }
  return $found
}

proc core_mean {scene} {
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [regexp {^ICG} [$master getName]]} continue
    set time [clock_arrival [pin_name [clock_pin_of $inst]] core_clk $scene]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return [mean $times]
}

# The timer's names lack the escapes of the database's, so the crossing
# registers are named from their database instances.
set crossing [crossing_registers]
set crossing_names [lmap inst [concat [dict values [dict get $crossing core_clk]] [dict values [dict get $crossing axi_clk]]] {$inst getName}]
set lead_cells {}
set lead_registers {}
foreach register [port_registers {pix_in_*}] {
  if {[$register getName] in $crossing_names} continue
  lappend lead_registers $register
  set cell [lead_cell $register]
  dict set lead_cells [$cell getName] $cell
}
proc arrivals {registers scene} {
  return [lmap register $registers {clock_arrival [pin_name [clock_pin_of $register]] core_clk $scene}]
}
set lead_before {}
set means {}
foreach scene {slow fast} {
  dict set lead_before $scene [arrivals $lead_registers $scene]
  dict set means $scene [core_mean $scene]
}

# Crossing registers below a gate that moves up keep their time: they take
# a leaf of their own behind BUFx2 delay buffers on the gate's output.
set lead_moved 0
set lead_moves {}
set kept_crossing {}
set crossing_made {}
foreach cell [dict values $lead_cells] {
  set pin [clock_pin_of $cell]
  set leaf [[$pin getNet] getFirstOutput]
  if {$leaf eq "NULL" || ![regexp {^BUF} [[[$leaf getInst] getMaster] getName]]} continue
  set below {}
  if {[regexp {^ICG} [[$cell getMaster] getName]]} {
    foreach register [gated_registers $cell] {
      if {[$register getName] in $crossing_names} {
        lappend below $register
      }
    }
  }
  # A gate that also clocks crossing registers stays where it is. The feed
  # that was to keep their time put them 22 to 40 ps later on the 3.0
  # floorplan, and the latest register then missed 240 ps (trials r66 to
  # r68).
  if {[llength $below]} {
    puts "post_cts: [$cell getName] stays on its own net, since it also clocks [llength $below] crossing registers"
    continue
  }
  set below_before [arrivals $below slow]
  set upper [[[$leaf getInst] findITerm A] getNet]
  set old   [$pin getNet]
  $pin disconnect
  $pin connect $upper
  incr lead_moved
  lappend lead_moves [list $cell $pin $old]
  if {![llength $below]} continue

  # The feed stands beside the gate, since its leaves spread over the
  # registers. At the registers' mean it stood 17 um from the gate on the
  # 3.0 floorplan, with leaves on the far side of the gate (trial r66).
  lassign [$cell getLocation] x y
  set name "[$cell getName]_crossing"

  # A BUFx4 beside the gate takes the place of the level that the gate
  # gained, and BUFx2 follow while the registers are still early. The
  # builder's leaves below the gate that clock crossing registers alone
  # move behind it as they are. The other crossing registers take leaves
  # of their own, at most 16 registers each, in order across the area, so
  # that the clock slew stays well inside sign-off's 60 ps at TT (one BUFx4
  # over the 61 settings registers gave 81 ps, trial r49). New leaves for
  # every crossing register put them 40 ps later on the 3.0 floorplan
  # (trial r67).
  set feed_net [odb::dbNet_create $block "${name}_net"]
  $feed_net setSigType CLOCK
  set leaf_cell [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] "${name}_feed"]
  set made_insts [list $leaf_cell]
  set made_nets  [list $feed_net]
  set old_nets   {}
  set gated_net  [[$cell findITerm GCLK] getNet]
  [$leaf_cell findITerm A] connect $gated_net
  [$leaf_cell findITerm Y] connect $feed_net
  $leaf_cell setLocation $x $y
  $leaf_cell setPlacementStatus PLACED

  set loose {}
  set own_leaves {}
  foreach register $below {
    set driver [[[clock_pin_of $register] getNet] getFirstOutput]
    set leaf_inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    if {$leaf_inst eq $cell || $leaf_inst eq "NULL" || ![regexp {^BUF} [[$leaf_inst getMaster] getName]] ||
        [[$leaf_inst findITerm A] getNet] ne $gated_net} {
      lappend loose $register
      continue
    }
    set only_crossing 1
    foreach iterm [[$driver getNet] getITerms] {
      if {[$iterm getInst] ne $leaf_inst && [$iterm isInputSignal] && [$iterm getInst] ni $below} {
        set only_crossing 0
      }
    }
    if {$only_crossing} {
      dict set own_leaves [$leaf_inst getName] $leaf_inst
    } else {
      lappend loose $register
    }
  }
  dict for {leaf_name leaf_inst} $own_leaves {
    set pin [$leaf_inst findITerm A]
    lappend old_nets $pin $gated_net
    $pin disconnect
    $pin connect $feed_net
  }

  set ordered [lsort -integer -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $loose]
  set groups [expr {([llength $ordered] + 15) / 16}]
  set size   [expr {$groups ? ([llength $ordered] + $groups - 1) / $groups : 0}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] "${name}_leaf_$group"]
    set leaf_net [odb::dbNet_create $block "${name}_leaf_net_$group"]
    $leaf_net setSigType CLOCK
    lappend made_insts $leaf
    lappend made_nets $leaf_net
    [$leaf findITerm A] connect $feed_net
    [$leaf findITerm Y] connect $leaf_net
    $leaf setLocation [expr {round([mean [lmap register $members {lindex [$register getLocation] 0}]])}] \
      [expr {round([mean [lmap register $members {lindex [$register getLocation] 1}]])}]
    $leaf setPlacementStatus PLACED
    foreach register $members {
      set register_pin [clock_pin_of $register]
      lappend old_nets $register_pin [$register_pin getNet]
      $register_pin disconnect
      $register_pin connect $leaf_net
    }
  }
  puts "post_cts: [dict size $own_leaves] leaves of the tree and [llength $loose] more crossing registers behind ${name}_feed"
  set feed $leaf_cell
  for {set count 1} {$count <= 3} {incr count} {
    estimate_parasitics -placement
    if {[mean [arrivals $below slow]] >= [mean $below_before] - 5.0} break
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] "${name}_delay_$count"]
    set delay_net [odb::dbNet_create $block "${name}_delay_net_$count"]
    $delay_net setSigType CLOCK
    lappend made_insts $delay
    lappend made_nets $delay_net
    [$delay findITerm A] connect [[$feed findITerm A] getNet]
    [$delay findITerm Y] connect $delay_net
    [$feed findITerm A] disconnect
    [$feed findITerm A] connect $delay_net
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set feed $delay
  }
  estimate_parasitics -placement
  dict set crossing_made [$cell getName] [list $old_nets $made_insts $made_nets]
  dict set kept_crossing [$cell getName] [format "%d crossing registers below %s from %.1f to %.1f ps at SS" \
                           [llength $below] [$cell getName] [mean $below_before] [mean [arrivals $below slow]]]
}
estimate_parasitics -placement

# No register may lead the mean by more than 35 ps, 5 ps inside the 40 ps
# that sign-off allows port registers. A cell whose registers would lead
# further goes back to its own net.
set lead_bound 35.0
foreach move $lead_moves {
  lassign $move cell pin old
  set registers [expr {[regexp {^ICG} [[$cell getMaster] getName]] ? [gated_registers $cell] : [list $cell]}]
  set registers [lmap register $registers {expr {$register in $lead_registers ? $register : [continue]}}]
  set over 0
  foreach scene {slow fast} {
    foreach time [arrivals $registers $scene] {
      if {$time ne "" && [dict get $means $scene] - $time > $lead_bound} {
        set over 1
      }
    }
  }
  if {!$over} continue
  $pin disconnect
  $pin connect $old
  incr lead_moved -1
  puts "post_cts: [$cell getName] stays on its own net, since one level up would lead the mean by over $lead_bound ps"

  # Its crossing registers go back onto the leaves that they came from, and
  # the leaves made for them are removed, since the gate no longer gains a
  # level.
  if {[dict exists $crossing_made [$cell getName]]} {
    lassign [dict get $crossing_made [$cell getName]] old_nets made_insts made_nets
    foreach {pin net} $old_nets {
      $pin disconnect
      $pin connect $net
    }
    foreach inst $made_insts {
      odb::dbInst_destroy $inst
    }
    foreach net $made_nets {
      odb::dbNet_destroy $net
    }
    dict unset kept_crossing [$cell getName]
    puts "post_cts: the crossing registers below [$cell getName] back on their leaves"
  }
  estimate_parasitics -placement
}
foreach scene {slow fast} {
  set before [dict get $lead_before $scene]
  set after  [arrivals $lead_registers $scene]
  set gains  [lmap old $before new $after {expr {$old - $new}}]
  set ahead  [expr {[dict get $means $scene] - [tcl::mathfunc::min {*}$after]}]
  puts [format "post_cts: %d input registers through %d cells one level up the tree, at %s %.1f to %.1f ps earlier, the earliest %.1f ps ahead of the mean" \
          [llength $lead_registers] $lead_moved $scene [tcl::mathfunc::min {*}$gains] [tcl::mathfunc::max {*}$gains] $ahead]
  if {$ahead > $lead_bound} {
    utl::error FLW 175 [format "an input register leads the mean by %.1f ps at %s, over %.1f" $ahead $scene $lead_bound]
  }
}
foreach line [dict values $kept_crossing] {
  puts "post_cts: $line"
}

# ------------------------------------------------------------------------------
# Scan chains in clock-tree order
# ------------------------------------------------------------------------------
source $::env(DCU_ROOT)/flow/scan_reorder.tcl

proc crossing_arrivals {registers clock scene} {
  set times {}
  foreach inst [dict values [dict get $registers $clock]] {
    set time [clock_arrival [pin_name [clock_pin_of $inst]] $clock $scene]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return $times
}

# ------------------------------------------------------------------------------
# Macro clocks on the register tree
# ------------------------------------------------------------------------------
# Each macro gets a buffer of its own beside its clock pin, fed from the net
# of core_clk's tree whose arrival puts the macro about 40 ps ahead of the
# registers that drive its inputs. That halves the hold padding at the macro
# pins and gives the read the same time back.
estimate_parasitics -placement

# A net behind a clock gate would clock the macro only while that stage holds
# a pixel, and a table write in an empty slot would be lost, so such nets
# are never taps.
proc behind_clock_gate {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      return 1
    }
    set next NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return 1
}

set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  if {![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} continue
  if {[string match clock_* [[$driver getInst] getName]]} continue
  if {[behind_clock_gate $net]} continue
  set time [clock_arrival [pin_name $driver] core_clk]
  if {$time eq "" || [string match {*INV*} [[[$driver getInst] getMaster] getName]]} continue
  lappend taps [list $net $time {*}[location $driver]]
}
puts "post_cts: [llength $taps] nets of the core_clk tree can feed a macro"

# Registers within a few cells before a macro's address and control pins.
# The write data registers sit further from the tree's root and would pull
# the mean late, while the address registers' hold is the one at stake.
proc input_registers {macro} {
  set found {}
  set front {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && ![$iterm isClocked] && [$iterm getNet] ne "NULL" &&
        ![string match wd_in* [[$iterm getMTerm] getName]]} {
      lappend front [$iterm getNet]
    }
  }
  set seen {}
  for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[[$inst getMaster] isSequential]} {
        dict set found [$inst getName] $inst
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    set front $next
  }
  return [dict values $found]
}

# A new cell inside a placement region joins its group, or legalization
# would push it out of the channel.
proc join_region {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        $group addInst $inst
        return
      }
    }
  }
}

proc next_cell {cell} {
  foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A macro behind its own clock gate hangs on the tree by the gate's clock
# input, and its arrival is read at the macro's clock pin.
source $::env(DCU_ROOT)/flow/macro_clock.tcl
set gate_taps [macro_gate_taps]
set macro_report {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin  [$inst findITerm clk]
  set sink [macro_clock_sink $inst]
  if {[$sink getNet] ne "NULL"} continue

  set registers [input_registers $inst]
  set times {}
  foreach register $registers {
    set time [clock_arrival [pin_name [clock_pin_of $register]] core_clk]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    utl::error FLW 152 "no clocked register drives macro [$inst getName]"
  }
  set target [expr {[mean $times] - $macro_lead}]
  set gate [expr {$gate_taps ? [macro_clock_gate $inst] : "NULL"}]
  lassign [location [expr {$gate ne "NULL" ? $pin : $sink}]] pin_x pin_y

  # The buffer goes next to the pin, just off the halo.
  set macro_box [$inst getBBox]
  set side [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2.0 / $dbu ? -1 : 1}]
  set buffer_x [expr {$pin_x + $side * 3.0}]

  # A macro's own gate takes that place instead, and its buffer stands
  # beside the driver of the tap net, so that the long wire to the gate
  # loads the buffer and not the tree. Hung on the tree by their pins, five
  # gates took a level-two BUFx12f to 44 fF and 61 ps, and the registers
  # below it to 247.1 ps (trial 2 of revision 4.1).
  if {$gate ne "NULL"} {
    $gate setLocation [expr {round($buffer_x * $dbu)}] [expr {round($pin_y * $dbu)}]
    $gate setPlacementStatus PLACED
  }
  set buffer_net [odb::dbNet_create $block "[$inst getName]_clock"]
  $buffer_net setSigType CLOCK
  $sink connect $buffer_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] "[$inst getName]_clock_buffer"]
  [$buffer findITerm Y] connect $buffer_net
  $buffer setLocation [expr {round($buffer_x * $dbu)}] [expr {round($pin_y * $dbu)}]
  $buffer setPlacementStatus PLACED
  if {$gate eq "NULL"} {
    join_region $buffer $buffer_x $pin_y
  }

  # Try the nets nearest in arrival and distance, and keep the best. The
  # gate's stage is about 60 ps more at SS.
  set stage_delay [expr {$gate eq "NULL" ? 20.0 : 80.0}]
  set aim $target
  set best {}
  set tried {}
  for {set attempt 0} {$attempt < 6} {incr attempt} {
    set ranked {}
    foreach tap $taps {
      lassign $tap net time x y
      if {[dict exists $tried [$net getName]]} continue
      set distance [expr {abs($x - $buffer_x) + abs($y - $pin_y)}]
      set guess [expr {$time + $stage_delay + 0.08 * $distance}]
      lappend ranked [list [expr {abs($guess - $aim) + 0.05 * $distance}] $net $guess]
    }
    lassign [lindex [lsort -real -index 0 $ranked] 0] score net guess
    dict set tried [$net getName] 1
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    if {$gate ne "NULL"} {
      $buffer setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
    }
    estimate_parasitics -placement
    set reached [clock_arrival [pin_name $pin] core_clk]
    if {$reached eq ""} {
      utl::error FLW 153 "macro [$inst getName] is not reached by core_clk"
    }
    if {![llength $best] || abs($reached - $target) < abs([lindex $best 1] - $target)} {
      set best [list $net $reached [$buffer getLocation]]
    }
    if {abs($reached - $target) <= 6.0} break
    set aim [expr {$aim - ($reached - $guess)}]
  }
  lassign $best net reached place
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  if {$gate ne "NULL"} {
    $buffer setLocation {*}$place
  }

  # Where no tap comes within 6 ps, the tap nets near the macro lie one
  # tree level apart around the aim. The macro is then fed from the net one
  # level above its tap, through delay buffers until it reaches the aim.
  # The delay buffers stand beside the driver of that net, so that the long
  # wire to the macro loads a delay buffer and not the tree.
  # On a tree whose skew is small, the net one level above can still be
  # late, so the feed climbs a second level where it must (trial r69: two
  # macros 19.4 and 22.5 ps ahead, against the 20 ps of the check).
  # A tap one level below the root has no net above it that a cell drives,
  # so its macro keeps the tap.
  # A gate that leads too far on its tap keeps the tap, behind delay
  # buffers beside the tap's driver: the tree's first levels lie about 40 ps
  # apart, and the macros fed from the earlier one led by 58 to 69 ps (trial
  # 5 of revision 4.1).
  set feed $buffer
  set upper [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  set late [expr {$reached - $target > 6.0 && [$upper getFirstOutput] ne "NULL"}]
  set early_gate [expr {$gate ne "NULL" && $target - $reached > 6.0}]
  if {$late || $early_gate} {
    if {$late} {
      $input disconnect
      $input connect $upper
      if {$gate ne "NULL"} {
        $buffer setLocation {*}[[[$upper getFirstOutput] getInst] getLocation]
      }
      estimate_parasitics -placement
      set early [clock_arrival [pin_name $pin] core_clk]
      set driver [[$upper getFirstOutput] getInst]
      if {$early ne "" && $early - $target > 6.0 && [regexp {^BUF} [[$driver getMaster] getName]]} {
        set upper [[$driver findITerm A] getNet]
        $input disconnect
        $input connect $upper
        if {$gate ne "NULL" && [$upper getFirstOutput] ne "NULL"} {
          $buffer setLocation {*}[[[$upper getFirstOutput] getInst] getLocation]
        }
        estimate_parasitics -placement
        set early [clock_arrival [pin_name $pin] core_clk]
      }
    } else {
      set upper $net
      set early $reached
    }
    set count 0
    while {$early ne "" && $early < $target - 6.0 && $count < 4} {
      incr count
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] "[$inst getName]_clock_delay_$count"]
      set delay_net [odb::dbNet_create $block "[$inst getName]_clock_delay_net_$count"]
      $delay_net setSigType CLOCK
      [$delay findITerm A] connect [[$feed findITerm A] getNet]
      [$delay findITerm Y] connect $delay_net
      [$feed findITerm A] disconnect
      [$feed findITerm A] connect $delay_net
      lassign [[[$upper getFirstOutput] getInst] getLocation] x y
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      join_region $delay [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
      set feed $delay
      estimate_parasitics -placement
      set early [clock_arrival [pin_name $pin] core_clk]
    }
    if {$early ne "" && abs($early - $target) < abs($reached - $target)} {
      set reached $early
    } else {
      # No better: the chain comes out again and the tap stays.
      while {$feed ne $buffer} {
        set below [[$feed findITerm Y] getNet]
        set above [[$feed findITerm A] getNet]
        foreach iterm [$below getITerms] {
          if {[$iterm getInst] ne $feed} {
            set inner [$iterm getInst]
            $iterm disconnect
            $iterm connect $above
          }
        }
        odb::dbInst_destroy $feed
        odb::dbNet_destroy $below
        set feed $inner
      }
      $input disconnect
      $input connect $net
      if {$gate ne "NULL"} {
        $buffer setLocation {*}$place
      }
    }
  }
  for {set cell $feed} {$cell ne $buffer} {set cell [next_cell $cell]} {
    set_dont_touch [get_cells [$cell getName]]
  }
  set_dont_touch [get_cells [$buffer getName]]
  lappend macro_report [format "%-48s registers %3d at %6.1f ps, macro at %6.1f ps (lead %5.1f)" \
    [$inst getName] [llength $times] [mean $times] $reached [expr {[mean $times] - $reached}]]
}
estimate_parasitics -placement

# A macro behind its own gate was balanced with the registers through the
# gate. Its gate moves up the tree by one driver where that brings the
# macro's pin nearer to 40 ps ahead of its registers. The move adds the
# gate's pin and the wire to it to the net above: moved up two drivers
# each, the gates drew wire from the tree's upper nets and the latest
# register came at 271.3 ps (trial t14), and nearby tap nets tried for the
# leads still short after one driver made it 253.9 ps (trial t19), against
# 240.3 ps with one driver alone (trial t16).
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || $gate_taps} continue
  set gate [macro_clock_gate $inst]
  if {$gate eq "NULL"} continue
  set pin [$inst findITerm clk]
  set times {}
  foreach register [input_registers $inst] {
    set time [clock_arrival [pin_name [clock_pin_of $register]] core_clk]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    utl::error FLW 154 "no clocked register drives macro [$inst getName]"
  }
  set target [expr {[mean $times] - $macro_lead}]
  set clock_input [$gate findITerm CLK]
  set home [$clock_input getNet]
  set reached [clock_arrival [pin_name $pin] core_clk]
  set driver [$home getFirstOutput]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set upper [[[$driver getInst] findITerm A] getNet]
    if {[$upper getFirstOutput] ne "NULL"} {
      $clock_input disconnect
      $clock_input connect $upper
      estimate_parasitics -placement
      set early [clock_arrival [pin_name $pin] core_clk]
      if {$early ne "" && abs($early - $target) < abs($reached - $target)} {
        set reached $early
      } else {
        $clock_input disconnect
        $clock_input connect $home
        estimate_parasitics -placement
      }
    }
  }
  lappend macro_report [format "%-48s registers %3d at %6.1f ps, macro at %6.1f ps (lead %5.1f), gate on %s" \
    [$inst getName] [llength $times] [mean $times] $reached [expr {[mean $times] - $reached}] [[$clock_input getNet] getName]]
}
foreach line $macro_report {
  puts "post_cts: $line"
}

# ------------------------------------------------------------------------------
# axi_clk matched to core_clk at the crossing registers
# ------------------------------------------------------------------------------
# axi_clk has a few hundred registers and a short tree, so it is delayed at
# its root by a chain of buffers until its crossing registers are clocked
# about 10 ps after those of core_clk at SS. Every crossing path that needs
# hold buffers runs from axi_clk to core_clk (run r41), and the later launch
# spares them, while the 20 ps that the constraints allow between the two
# trees still holds at both corners. BUFx2 steps of about 15 ps keep the
# chain within the window.
proc match_axi_chain {crossing delay_buffer crossing_aim} {
  set block [ord::get_db_block]
  set chain 0
  set delay 0.0
  set previous ""
  for {set step 0} {$step < 40} {incr step} {
    set core [mean [crossing_arrivals $crossing core_clk slow]]
    set axi  [mean [crossing_arrivals $crossing axi_clk slow]]
    set gap  [expr {$core - $axi}]
    if {$step == 0} {
      puts [format "post_cts: crossing registers, core_clk %.1f ps, axi_clk %.1f ps before matching" $core $axi]
    } else {
      set delay [expr {$previous - $gap}]
    }

    # Stop where one more buffer would overshoot the aim by more than it
    # gains.
    set excess [expr {$gap - $crossing_aim}]
    if {$excess <= 0.0 || ($delay > 0.0 && $excess < $delay / 2.0)} break
    set previous $gap
    set root [[$block findBTerm clk_axi] getNet]
    set buffer [insert_buffer -net [$root getName] -buffer_cell $delay_buffer \
                  -buffer_name axi_clock_delay -net_name axi_clock_delay]
    set_dont_touch $buffer
    incr chain
    estimate_parasitics -placement
  }
  puts [format "post_cts: %d delay buffers on axi_clk; crossing registers at core_clk %.1f ps, axi_clk %.1f ps (slow)" \
          $chain $core $axi]
  puts [format "post_cts: crossing registers at core_clk %.1f ps, axi_clk %.1f ps (fast)" \
          [mean [crossing_arrivals $crossing core_clk fast]] [mean [crossing_arrivals $crossing axi_clk fast]]]
}

set crossing [crossing_registers]
match_axi_chain $crossing $delay_buffer $crossing_aim

# ------------------------------------------------------------------------------
# A repeater beside every input pin
# ------------------------------------------------------------------------------
# The hand-off timing views drive each input pin with an ideal ramp, so a
# long wire from a pin to its first cell is timed differently at the chip
# than in the block: in run r20 scan_in[6] reached an INVx1 through about
# 100 um, and the model's setup arc was 12.5 ps away from the block's. The
# repairs had taken out the port buffers of four scan inputs (placement and
# the setup repair after the tree) and moved hold buffers up to the pins. So
# each input port that does not drive one repeater within reach of its pin
# gets one there, and every input port's own net and its repeater are kept
# out of later repairs. In run r28 the repair after the tree moved the
# repeater of pix_in_valid 25 um towards the output queue, which the port
# also reaches, so the repeaters are fixed in place before it.
set port_buffer BUFx4_ASAP7_75t_L
set port_reach  10.0
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set core [$block getCoreArea]
set added {}
set kept 0
set port_repeaters {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set near 1
  set loads [$net getITerms]
  if {[llength $loads] != 1 || ![regexp {^(BUF|INV|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set near 0
  } else {
    lassign [location [lindex $loads 0]] x y
    set near [expr {abs($x - $pin_x) + abs($y - $pin_y) <= $port_reach}]
  }
  if {!$near} {
    # Just inside the core, straight in from the pin
    set x [expr {min(max($pin_x, [$core xMin] / double($dbu) + 1.0), [$core xMax] / double($dbu) - 2.0)}]
    set y [expr {min(max($pin_y, [$core yMin] / double($dbu) + 0.5), [$core yMax] / double($dbu) - 1.0)}]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer -location [list $x $y] \
                  -buffer_name port_buffer -net_name port_buffer]
    join_region [$block findInst [get_full_name $buffer]] $x $y
    lappend added [$bterm getName]
    set net [$bterm getNet]
  } else {
    incr kept
  }
  $net setDoNotTouch 1
  lappend port_repeaters [[lindex [$net getITerms] 0] getInst]
}

# Each output pin is driven likewise by a repeater beside it, because the
# views time the wire from the driver to the pin by the external load alone.
# In run r30 the port buffer of pix_in_ready stood 47 um from its pin, and
# its hold arc in the FF model was 1.6 ps off the block's. A port buffer
# that drives the pin alone is moved to the pin and becomes the input
# repeaters' cell; any other driver gets a new repeater there.
set moved {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set drivers {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend drivers $iterm
    } else {
      incr sinks
    }
  }
  if {[llength $drivers] != 1} continue
  set driver [lindex $drivers 0]
  lassign [location $driver] x y
  if {abs($x - $pin_x) + abs($y - $pin_y) <= $port_reach} {
    lappend port_repeaters [$driver getInst]
    continue
  }
  set x [expr {min(max($pin_x, [$core xMin] / double($dbu) + 1.0), [$core xMax] / double($dbu) - 2.0)}]
  set y [expr {min(max($pin_y, [$core yMin] / double($dbu) + 0.5), [$core yMax] / double($dbu) - 1.0)}]
  set inst [$driver getInst]
  if {$sinks > 0} {
    puts "post_cts: [$bterm getName] shares its net with $sinks other loads, so no repeater is placed"
    continue
  }
  if {[regexp {^BUF} [[$inst getMaster] getName]] && [$inst getGroup] eq "NULL"} {
    if {![$inst isDoNotTouch]} {
      $inst swapMaster [[ord::get_db] findMaster $port_buffer]
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    join_region $inst $x $y
  } else {
    set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer -location [list $x $y] \
                  -buffer_name port_buffer -net_name port_buffer]
    set inst [$block findInst [get_full_name $buffer]]
    join_region $inst $x $y
  }
  lappend moved [$bterm getName]
  lappend port_repeaters $inst
  [$bterm getNet] setDoNotTouch 1
}
puts "post_cts: [llength $moved] output ports given their driver beside the pin"

# The repeaters are legalized where they stand and then kept there, so that
# the repair below cannot move them towards their loads.
detailed_placement
foreach repeater $port_repeaters {
  $repeater setDoNotTouch 1
  $repeater setPlacementStatus FIRM
}
puts "post_cts: [llength $added] input ports given a repeater beside the pin ([join $added {, }]),\
  $kept had one within $port_reach um"
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Port budgets against the built tree, then repair
# ------------------------------------------------------------------------------
# The port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
source $::env(DCU_SDC)

# The hold repair may use the kit's delay cells, which the flow otherwise
# bars with the other weak cells: one of them does the work of two or three
# BUFx4 at the FF corner.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

source $::env(DCU_ROOT)/flow/revision_ties.tcl
source $::env(DCU_ROOT)/flow/spare_cells.tcl
