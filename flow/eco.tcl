# ==============================================================================
# eco.tcl : clock trim of the routed layout on extracted parasitics
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DCU_ROOT)/flow/region_members.tcl
source $::env(DCU_ROOT)/flow/macro_clock.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set spef  $::env(RESULTS_DIR)/5_4_eco.spef

# The placement estimates that matched the trees in post_cts.tcl put the long
# core_clk trunks about 20 ps later than extraction does, while the axi_clk
# delay chain is mostly cell delay. The routed trees are therefore trimmed
# here: buffers leave or join the chain, and macros move to other tap nets.
set macro_lead   40.0
set lead_window  {25.0 55.0}
set chain_buffer BUFx2_ASAP7_75t_L

proc extract {} {
  global spef
  if {![info exists ::eco_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::eco_corner 1
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

proc clock_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ------------------------------------------------------------------------------
# Crossing registers and the axi_clk delay chain
# ------------------------------------------------------------------------------
set crossing {}
foreach {from to} {axi_clk core_clk core_clk axi_clk} {
  set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
              -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    foreach {point clock} [list [get_property $end startpoint] $from [get_property $end endpoint] $to] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $point]]]
      if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
        dict set crossing $clock [$inst getName] "[$inst getName]/CLK"
      }
    }
  }
}

proc crossing_gap {scene} {
  global crossing
  set core [mean [lmap pin [dict values [dict get $crossing core_clk]] {clock_arrival $pin core_clk $scene}]]
  set axi  [mean [lmap pin [dict values [dict get $crossing axi_clk]] {clock_arrival $pin axi_clk $scene}]]
  return [list $core $axi [expr {$core - $axi}]]
}

# The chain from the clk_axi port, in order
proc delay_chain {} {
  set chain {}
  set net [[[ord::get_db_block] findBTerm clk_axi] getNet]
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match axi_clock_delay* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
  return $chain
}

extract

# ------------------------------------------------------------------------------
# Flip-flops back to LVT where setup allows
# ------------------------------------------------------------------------------
# The repairs take flip-flops to SLVT on late paths, and an SLVT flop draws
# more internal energy on each clock edge than an LVT one: 531 such flops
# of run r32 took 0.32 mW at TT. On the extracted layout a flop whose data
# input and output both keep 30 ps of setup slack may go back to LVT. The
# two flavours share one footprint, so no wire changes.
set swap_margin 30.0
set swap_floor  15.0
set candidates {}
set slvt_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || ![regexp {^(SDFH[A-Za-z0-9]+)_ASAP7_75t_SL$} [$master getName] -> base]} continue
  incr slvt_flops
  set lvt [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
  if {$lvt eq "NULL" || [$inst isDoNotTouch]} continue
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [$iterm isClocked]} continue
    if {[[$iterm getMTerm] getName] in {SI SE}} continue
    set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst >= $swap_margin} {
    lappend candidates [list $inst $worst $master $lvt]
  }
}

# The flops with the most slack go first, fifty at a time, and a batch that
# takes the worst setup slack of the block under 15 ps comes back. An LVT
# flop also drives its load more weakly, so the pin slacks alone let the
# worst path fall to +5 ps (trial r50).
set floor [expr {min($swap_floor, [sta::worst_slack -max])}]
set swapped 0
set ordered [lsort -real -decreasing -index 1 $candidates]
for {set first 0} {$first < [llength $ordered]} {incr first 50} {
  set batch [lrange $ordered $first [expr {$first + 49}]]
  foreach entry $batch {
    [lindex $entry 0] swapMaster [lindex $entry 3]
  }
  if {[sta::worst_slack -max] < $floor} {
    foreach entry $batch {
      [lindex $entry 0] swapMaster [lindex $entry 2]
    }
    break
  }
  incr swapped [llength $batch]
}
puts [format "eco: %d of %d SLVT flip-flops back to LVT, worst setup slack %.1f ps" $swapped $slvt_flops [sta::worst_slack -max]]
report_worst_slack -max

set chain [delay_chain]
set before {}
foreach scene {slow fast} {
  dict set before $scene [crossing_gap $scene]
  set last [lindex $chain end]
  set first [lindex $chain 0]
  set span [expr {[clock_arrival "[$last getName]/Y" axi_clk $scene] - [clock_arrival "[$first getName]/A" axi_clk $scene]}]
  dict set step $scene [expr {$span / [llength $chain]}]
  puts [format "eco: %s, crossing registers core_clk %.1f ps, axi_clk %.1f ps, apart %.1f; chain of %d, %.1f ps a buffer" \
          $scene {*}[dict get $before $scene] [llength $chain] [dict get $step $scene]]
}

# Buffers to take out of the chain (or, below zero, to add), so that
# axi_clk reaches its crossing registers about 10 ps after core_clk at SS,
# where every crossing path that needs hold buffers launches, and both
# corners stay within 18 of the 20 ps that the constraints allow. Fewer
# changes win a tie. The hold trim below is judged after the change.
set crossing_aim -10.0
set best 0
set best_gap 1e9
set best_miss 1e9
foreach count {0 1 -1 2 -2 3 -3} {
  if {$count >= [llength $chain]} continue
  set worst 0.0
  foreach scene {slow fast} {
    set gap [expr {[lindex [dict get $before $scene] 2] + $count * [dict get $step $scene]}]
    set worst [expr {max($worst, abs($gap))}]
  }
  set miss [expr {abs([lindex [dict get $before slow] 2] + $count * [dict get $step slow] - $crossing_aim)}]
  if {$worst > 18.0} continue
  if {$miss < $best_miss - 0.5} {
    set best $count
    set best_gap $worst
    set best_miss $miss
  }
}
puts [format "eco: %+d buffers off the axi_clk chain, for at most %.1f ps apart" $best $best_gap]

# ------------------------------------------------------------------------------
# Macro leads
# ------------------------------------------------------------------------------
proc input_registers {macro} {
  set found {}
  set front {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL" &&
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

set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
  if {[string match *_clock_buffer [[$driver getInst] getName]] || [string match *_clock_delay_* [[$driver getInst] getName]]} continue
  if {[string match clock_* [[$driver getInst] getName]]} continue
  set time [clock_arrival "[[$driver getInst] getName]/Y" core_clk slow]
  if {$time eq ""} continue
  lassign [$driver getAvgXY] ok x y
  lappend taps [list $net $time $x $y]
}

set tap_reach 30.0
set moves {}
set delays {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set buffer [$block findInst "[$inst getName]_clock_buffer"]
  if {$buffer eq "NULL"} continue

  # A macro fed through delay buffers moves with the first of them.
  for {set count 1} {[$block findInst "[$inst getName]_clock_delay_$count"] ne "NULL"} {incr count} {
    set buffer [$block findInst "[$inst getName]_clock_delay_$count"]
  }
  set times [lmap register [input_registers $inst] {clock_arrival "[$register getName]/CLK" core_clk slow}]
  set registers [mean [lsearch -all -inline -not $times {}]]
  set macro [clock_arrival "[$inst getName]/clk" core_clk slow]
  set lead [expr {$registers - $macro}]
  if {$lead >= [lindex $lead_window 0] && $lead <= [lindex $lead_window 1]} continue

  # The buffer and its wire to the macro stay, so the macro moves with the
  # arrival at the buffer's input.
  set input [[$buffer findITerm A] getNet]
  set feed  [clock_arrival "[$buffer getName]/A" core_clk slow]
  set aim   [expr {$feed + ($registers - $macro_lead - $macro)}]
  lassign [[$buffer findITerm A] getAvgXY] ok bx by
  set ranked {}
  foreach tap $taps {
    lassign $tap net time x y
    if {$net eq $input} continue
    set distance [expr {(abs($x - $bx) + abs($y - $by)) / double($dbu)}]
    if {$distance > $tap_reach} continue
    lappend ranked [list [expr {abs($time - $aim) + 0.1 * $distance}] $net $time]
  }
  if {![llength $ranked]} continue
  lassign [lindex [lsort -real -index 0 $ranked] 0] score net time
  set predicted [expr {$lead - ($time - $feed)}]

  # A late macro that no nearby net brings into the window climbs its own
  # branch: the net that feeds the driver of its present net, one or two
  # levels up. On the 3.0 floorplan, whose tree has about 20 ps of skew, no
  # net within 30 um, nor within 60 um, brought two knot macros back into
  # the window (trials r70 and r71).
  set climbed $input
  for {set level 0} {$level < 2 && $lead < [lindex $lead_window 0] && $predicted < [lindex $lead_window 0]} {incr level} {
    set driver [$climbed getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
    set climbed [[[$driver getInst] findITerm A] getNet]
    set upper_driver [$climbed getFirstOutput]
    if {$upper_driver eq "NULL"} break
    set upper_time [clock_arrival "[[$upper_driver getInst] getName]/[[$upper_driver getMTerm] getName]" core_clk slow]
    if {$upper_time eq ""} break
    set net $climbed
    set time $upper_time
    set predicted [expr {$lead - ($time - $feed)}]
  }
  # A late macro takes the nearest tap to its aim even where that leads too
  # far, with a delay buffer in front of its own, or where it only comes
  # closer to the window.
  if {$lead < [lindex $lead_window 0] && $predicted > [lindex $lead_window 1]} {
    lappend moves [list $inst $buffer $input $net $predicted]
    lappend delays $buffer
    puts [format "eco: %s lead %.1f ps; its buffer moves to %s, for about %.1f ps, behind a delay buffer" \
            [$inst getName] $lead [$net getName] $predicted]
    continue
  }
  if {$lead < [lindex $lead_window 0] && $predicted > $lead + 5.0} {
    lappend moves [list $inst $buffer $input $net $predicted]
    puts [format "eco: %s lead %.1f ps; its buffer moves to %s, for about %.1f ps, the nearest to the window" \
            [$inst getName] $lead [$net getName] $predicted]
    continue
  }
  if {$predicted < [lindex $lead_window 0] || $predicted > [lindex $lead_window 1]} {
    if {$lead > [lindex $lead_window 1]} {
      puts [format "eco: %s lead %.1f ps; no tap net within %.0f um serves, so a buffer goes in front of its own" \
              [$inst getName] $lead $tap_reach]
      lappend delays $buffer
    } else {
      puts [format "eco: %s lead %.1f ps; no tap net within %.0f um brings it into the window" \
              [$inst getName] $lead $tap_reach]
    }
    continue
  }
  lappend moves [list $inst $buffer $input $net [expr {$lead - ($time - $feed)}]]
  puts [format "eco: %s lead %.1f ps; its buffer moves to %s, for about %.1f ps" \
          [$inst getName] $lead [$net getName] [expr {$lead - ($time - $feed)}]]
}

# ------------------------------------------------------------------------------
# Edits, then routing of the changed nets
# ------------------------------------------------------------------------------
# The chain is changed first, so that the hold trim reads the crossing paths
# as they will be. Its new nets have no parasitics until they are routed,
# and they are a few um long beside the clk_axi pin.
remove_fillers
global_route -start_incremental

set touched {}
for {set count 0} {$count < $best} {incr count} {
  # The chain loses its first buffer, so that the AXI input branch before
  # its last buffer keeps its lead.
  set chain [delay_chain]
  set last  [lindex $chain 0]
  set from  [[$last findITerm A] getNet]
  set to    [[$last findITerm Y] getNet]
  foreach iterm [$to getITerms] {
    set load [$iterm getInst]
    if {$load eq $last} continue
    set kept [$load isDoNotTouch]
    if {$kept} {
      unset_dont_touch [get_cells [$load getName]]
    }
    $iterm disconnect
    $iterm connect $from
    if {$kept} {
      set_dont_touch [get_cells [$load getName]]
    }
  }
  unset_dont_touch [get_cells [$last getName]]
  odb::dbInst_destroy $last
  odb::dbNet_destroy $to
  lappend touched [$from getName]
}
for {set count 0} {$count > $best} {incr count -1} {
  set port [[$block findBTerm clk_axi] getNet]
  set added [insert_buffer -net [$port getName] -buffer_cell $chain_buffer \
               -buffer_name axi_clock_delay -net_name axi_clock_delay]
  set_dont_touch $added
  lappend touched [[[$block findBTerm clk_axi] getNet] getName]
  lappend touched [[[[$block findInst [get_full_name $added]] findITerm Y] getNet] getName]
}

# ------------------------------------------------------------------------------
# Hold padding on extracted parasitics
# ------------------------------------------------------------------------------
# Sign-off reads hold about 3 ps below this extraction (runs r53, r55 and
# r64), so an endpoint that the repairs left below the trim's margin on it
# gets padding here, with the kit's delay cells, before the trim reads the
# paths. Every net whose pins change, and every net of a cell that
# legalization then moves, is routed again.
set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) + 2.0}]

# The derivative's macros lead their registers by less, since their gates
# move at most one driver up the tree, and sign-off read two macro address
# pins 12.5 ps below this extraction (-2.5 ps at FF, trial t14). The macro
# clock pins take DCU_MACRO_HOLD_MARGIN more hold uncertainty while the
# padding and the trim run, so that the macro inputs alone keep more.
if {[info exists ::env(DCU_MACRO_HOLD_MARGIN)]} {
  set macro_clocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_clocks [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"]
    }
  }
  set_clock_uncertainty -hold [expr {8.0 + $::env(DCU_MACRO_HOLD_MARGIN)}] $macro_clocks
  puts [format "eco: %d macro clock pins take %.1f ps more hold uncertainty" [llength $macro_clocks] $::env(DCU_MACRO_HOLD_MARGIN)]
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
  }
  return $pins
}
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}
set pins_before [net_pins]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -verbose
set padded [expr {[llength [$block getInsts]] - $cells_before}]
puts [format "eco: %d cells added for hold, keeping %.1f ps at every endpoint" $padded $hold_margin]

# ------------------------------------------------------------------------------
# Hold padding trimmed on extracted parasitics
# ------------------------------------------------------------------------------
# The repair pads hold on placement and global-route estimates, and the
# extracted layout at FF has more margin than those showed (run r32: the
# crossing paths a median of 23 ps over the 5 ps margin). A hold buffer goes
# where every endpoint that it reaches keeps the flow's hold margin, with a
# guard for the wire that joins its two nets. Endpoints are charged for each
# buffer taken off their paths.

proc pin_delay {inst} {
  set name [$inst getName]
  set delays {}
  foreach edge {rise fall} {
    set in  [get_property [get_pins $name/A] arrival_min_$edge]
    set out [get_property [get_pins $name/Y] arrival_min_$edge]
    if {$in eq "" || $out eq ""} {
      return ""
    }
    lappend delays [expr {$out - $in}]
  }
  return [tcl::mathfunc::max {*}$delays]
}

# Data pins of registers, clock gate enables and output ports within reach
proc hold_endpoints {inst} {
  set found {}
  set front [list [[$inst findITerm Y] getNet]]
  set seen {}
  for {set depth 0} {$depth < 24 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        dict set found [$bterm getName] [get_ports [$bterm getName]]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set pin "[$load getName]/[[$iterm getMTerm] getName]"
        if {[[$load getMaster] isSequential] || [[$load getMaster] isBlock]} {
          dict set found $pin [get_pins $pin]
          continue
        }
        if {[dict exists $seen [$load getName]]} continue
        dict set seen [$load getName] 1
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
    if {[dict size $found] > 256} {
      return ""
    }
  }
  if {[llength $front]} {
    return ""
  }
  return $found
}

set moved_cells {}

# Buffers in front of a macro whose clock moves below stay, since their
# slacks were read before the move.
foreach move $moves {
  dict set moved_cells [[lindex $move 0] getName] 1
}
foreach buffer $delays {
  dict set moved_cells [regsub {_clock_(buffer|delay_[0-9]+)$} [$buffer getName] {}] 1
}

set trim {}
set endpoint_slack {}
set candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]] || [$inst isDoNotTouch]} continue
  if {[[[$inst findITerm A] getNet] isDoNotTouch] || [[[$inst findITerm Y] getNet] isDoNotTouch]} continue
  set kept_load 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $inst && [[$iterm getInst] isDoNotTouch]} {
      set kept_load 1
    }
  }
  if {$kept_load} continue
  set delay [pin_delay $inst]
  if {$delay eq ""} continue
  lappend candidates [list $inst $delay]
}
foreach candidate [lsort -real -index 1 $candidates] {
  lassign $candidate inst delay
  set ends [hold_endpoints $inst]
  if {![dict size $ends]} continue
  set keep 0
  foreach name [dict keys $ends] {
    if {[dict exists $moved_cells [lindex [split $name /] 0]]} {
      set keep 1
    }
  }
  foreach {name object} $ends {
    if {![dict exists $endpoint_slack $name]} {
      dict set endpoint_slack $name [get_property $object slack_min]
    }
    set slack [dict get $endpoint_slack $name]
    if {$slack eq "" || $slack - $delay < $hold_margin} {
      set keep 1
      break
    }
  }
  if {$keep} continue
  foreach name [dict keys $ends] {
    dict set endpoint_slack $name [expr {[dict get $endpoint_slack $name] - $delay}]
  }
  lappend trim $inst
}
puts [format "eco: %d of %d hold buffers can go, keeping %.1f ps of hold at every endpoint that they reach" \
        [llength $trim] [llength $candidates] $hold_margin]


# ------------------------------------------------------------------------------
# Trimmed buffers, macro moves, then routing of the changed nets
# ------------------------------------------------------------------------------
foreach inst $trim {
  set from [[$inst findITerm A] getNet]
  set to   [[$inst findITerm Y] getNet]
  foreach iterm [$to getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $from
    }
  }
  foreach bterm [$to getBTerms] {
    $bterm connect $from
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $to
  lappend touched [$from getName]
}

# A macro behind its own gate (dcu) has its buffer beside the driver of its
# tap net, so the buffer moves with its input to the new net's driver, and
# leaves its region's group, which legalization would hold it to.
foreach move $moves {
  lassign $move inst buffer old new lead
  unset_dont_touch [get_cells [$buffer getName]]
  set pin [$buffer findITerm A]
  $pin disconnect
  $pin connect $new
  if {[macro_gate_taps] && [macro_clock_gate $inst] ne "NULL"} {
    if {[$buffer getGroup] ne "NULL"} {
      [$buffer getGroup] removeInst $buffer
    }
    $buffer setLocation {*}[[[$new getFirstOutput] getInst] getLocation]
  }
  set_dont_touch [get_cells [$buffer getName]]
  lappend touched [$old getName] [$new getName]
}
# The macro's own buffer is dont_touch, so the one in front is wired by hand.
foreach buffer $delays {
  unset_dont_touch [get_cells [$buffer getName]]
  set pin [$buffer findITerm A]
  set old [$pin getNet]
  set net [odb::dbNet_create $block "[$buffer getName]_delay_net"]
  $net setSigType CLOCK
  set added [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "[$buffer getName]_delay"]
  [$added findITerm A] connect $old
  [$added findITerm Y] connect $net
  $pin disconnect
  $pin connect $net
  lassign [$buffer getLocation] x y
  $added setLocation $x $y
  $added setPlacementStatus PLACED
  set group [$buffer getGroup]
  if {$group ne "NULL"} {
    $group addInst $added
  }
  set_dont_touch [get_cells [list [$added getName] [$buffer getName]]]
  lappend touched [$old getName] [$net getName]
}

set places_before [cell_places]
detailed_placement

dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend touched $name
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] && [dict get $places_before $name] eq [$inst getLocation]} continue
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend touched [$net getName]
    }
  }
}
puts "eco: $moved cells placed or moved by legalization, [llength [lsort -unique $touched]] nets to route again"

# Nets are looked up again by name, since a trimmed chain destroys some.
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
extract
foreach scene {slow fast} {
  puts [format "eco: %s, crossing registers now core_clk %.1f ps, axi_clk %.1f ps, apart %.1f (before %.1f)" \
          $scene {*}[crossing_gap $scene] [lindex [dict get $before $scene] 2]]
}
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/5_4_eco.odb
