# ==============================================================================
# eco_apply.tcl : revision 1.1 patch on the routed 1.0 layout
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_9_eco_start.odb 5_9_eco_start.sdc
set_propagated_clock [all_clocks]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set patch $::env(ECO_PATCH)

# Hold margin of the new paths, as the layout flow repairs with
set hold_margin  5.0
set hold_buffer  BUFx2_ASAP7_75t_L
set hold_rounds  6

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 201 "eco: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 202 "eco: no instance $name"
  }
  return $inst
}

proc signal_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend found $iterm
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Start: every placed cell is locked, and the fill leaves
# ------------------------------------------------------------------------------
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------
set added     {}
set reused    {}
set touched   {}
set removed   {}

proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master x y} {
  global added dbu
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 203 "eco: no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend added $inst
}

proc eco_reuse {name} {
  global reused touched
  set inst [find_inst $name]
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend touched [$net getName]
      $iterm disconnect
    }
  }
  lappend reused $inst
}

proc eco_connect {name pin net_name} {
  global touched
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 204 "eco: no pin $name/$pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched [$old getName]
    $iterm disconnect
  }
  set net [find_net $net_name]
  $iterm connect $net
  lappend touched [$net getName]
}

# The clock comes from the leaf net of a register on the same tree, and the
# scan enable from its net.
proc eco_clock_like {name reference} {
  global touched
  set inst [find_inst $name]
  set model [find_inst $reference]
  foreach pin {CLK SE} {
    set net [[$model findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    lappend touched [$net getName]
  }
}

# The new flop goes into the chain after the reference register and its
# scan link, and before the flop that followed it.
proc eco_scan_after {name reference following} {
  global touched
  set inst [find_inst $name]
  set next [[find_inst $following] findITerm SI]
  set link [$next getNet]
  $next disconnect
  [$inst findITerm SI] connect $link
  $next connect [[$inst findITerm QN] getNet]
  lappend touched [$link getName] [[[$inst findITerm QN] getNet] getName]
}

proc eco_remove {name} {
  global removed touched
  set inst [find_inst $name]
  set nets {}
  foreach iterm [signal_iterms $inst] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  lappend removed $name
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    } else {
      lappend touched [$net getName]
    }
  }
}

source $patch

# A new cell starts at the mean of the existing pins that it connects to.
foreach inst $added {
  set xs {}
  set ys {}
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst || $owner in $added} continue
      set box [$owner getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs]} {
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  }
}

global_connect
detailed_placement
puts "eco: [llength $added] cells added, [llength $reused] freed cells used again, [llength $removed] removed"

# ------------------------------------------------------------------------------
# Hold of the new paths, at the fast corner
# ------------------------------------------------------------------------------
# Only the endpoints that the patch feeds are repaired: the D pins of the
# rewired and new registers and the scan inputs that the new flops drive.
set endpoints {}
foreach inst [concat $added $reused] {
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] isSequential] && [$load isInputSignal]} {
        lappend endpoints [$load getName]
      }
    }
  }
  if {[[$inst getMaster] isSequential]} {
    lappend endpoints "[$inst getName]/D" "[$inst getName]/SI"
  }
}
set endpoints [lsort -unique $endpoints]

proc worst_hold {pin} {
  set paths [find_timing_paths -to [get_pins $pin] -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [expr {[get_property [lindex $paths 0] slack] * 1.0}]
}

set hold_added {}
for {set round 0} {$round < $hold_rounds} {incr round} {
  estimate_parasitics -placement
  set short {}
  foreach pin $endpoints {
    set slack [worst_hold $pin]
    if {$slack ne "" && $slack < $hold_margin} {
      lappend short $pin $slack
    }
  }
  if {[llength $short] == 0} break
  foreach {pin slack} $short {
    puts [format "eco: hold %s %.1f ps, round %d" $pin $slack $round]
    set buffer [insert_buffer -load_pins [get_pins $pin] -buffer_cell $hold_buffer \
                  -buffer_name eco_hold -net_name eco_hold]
    set inst [$block findInst [get_full_name $buffer]]
    lappend hold_added $inst
    lappend added $inst
    lappend touched [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
  }
  detailed_placement
}
foreach pin $endpoints {
  set slack [worst_hold $pin]
  if {$slack ne "" && $slack < 0.0} {
    utl::error FLW 205 [format "eco: hold of %s stays at %.1f ps" $pin $slack]
  }
}
puts "eco: [llength $hold_added] hold buffers on the new paths"

foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco: [llength $touched] nets rerouted by the patch"

detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && ![string match FILLER* $name]} {
    lassign [dict get $start_cells $name] origin master
    if {$origin ne [$inst getLocation]} {
      puts "eco: moved $name"
      incr moved
    }
  }
}
puts "eco: [llength $added] cells added, [llength $removed] removed, $moved moved"
if {$moved} {
  utl::error FLW 206 "eco: $moved cells of the released layout moved"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
