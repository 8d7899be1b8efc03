# ==============================================================================
# eco_apply.tcl : metal-only patch on the routed 2.1 layout
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_9_eco_start.odb 5_9_eco_start.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(ECO_OUT)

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

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Start: pins of every net, and every cell's place
# ------------------------------------------------------------------------------
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

set start_pins {}
set pin_places {}
proc remember {net} {
  global start_pins pin_places
  set name [$net getName]
  if {![dict exists $start_pins $name]} {
    dict set start_pins $name [lsort [lmap iterm [$net getITerms] {pin_name $iterm}]]
    foreach iterm [$net getITerms] {
      dict set pin_places [pin_name $iterm] [pin_centre $iterm]
    }
  }
}

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------
# Spare gates and ties are under dont_touch, and so are the groups' tie
# nets. A taken spare loses it for good; each tie net loses it for the edit
# and gets it back, since the spares left on it stay spares.
set taken        {}
set touched      {}
set created      {}
set kept_nets    {}

proc release_net {net} {
  global kept_nets
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend kept_nets $net
  }
}

proc eco_take {name} {
  global taken
  set inst [find_inst $name]
  $inst setDoNotTouch 0
  lappend taken $inst
}

proc eco_net {name} {
  global created
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend created $name
}

proc eco_connect {name pin net_name} {
  global touched
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 204 "eco: no pin $name/$pin"
  }
  set net [find_net $net_name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    remember $old
    release_net $old
    lappend touched [$old getName]
    $iterm disconnect
  }
  remember $net
  release_net $net
  $iterm connect $net
  lappend touched [$net getName]
}

# The two ties of a revision bit swap nets: the bit's loads keep theirs.
proc eco_tie_swap {old_name new_name} {
  global touched
  set old [find_inst $old_name]
  set new [find_inst $new_name]
  foreach iterm [concat [$old getITerms] [$new getITerms]] {
    if {[$iterm isOutputSignal]} {
      set output([$iterm getInst]) $iterm
    }
  }
  set old_pin $output($old)
  set new_pin $output($new)
  set bit_net  [$old_pin getNet]
  set open_net [$new_pin getNet]
  foreach inst [list $old $new] {
    set keep($inst) [$inst isDoNotTouch]
    $inst setDoNotTouch 0
  }
  foreach net [list $bit_net $open_net] {
    remember $net
    release_net $net
    lappend touched [$net getName]
  }
  $old_pin disconnect
  $new_pin disconnect
  $new_pin connect $bit_net
  $old_pin connect $open_net
  foreach inst [list $old $new] {
    $inst setDoNotTouch $keep($inst)
  }
}

proc eco_clock {name leaf} {
  eco_connect $name CLK $leaf
}

# The flop follows its neighbour on the chain: it takes the link that fed
# the neighbour's successor, and the neighbour's scan enable net.
proc eco_scan_after {name neighbour following} {
  set inst [find_inst $name]
  set model [find_inst $neighbour]
  eco_connect $name SE [[[$model findITerm SE] getNet] getName]
  if {$following ne ""} {
    set next [[find_inst $following] findITerm SI]
    set link [[$next getNet] getName]
    eco_connect $name SI $link
    eco_connect $following SI [[[$inst findITerm QN] getNet] getName]
  } else {
    utl::error FLW 209 "eco: $neighbour ends its chain, so $name would take its scan_out"
  }
}

# A hold buffer of the budget goes in front of a register input. Where the
# input has buffers already, the new one goes at the driver's end of them:
# the budget is ordered from the input outwards.
set hold_chains {}

proc eco_hold_buffer {buffer name pin} {
  global hold_chains
  eco_take $buffer
  set held "eco_hold_$buffer"
  eco_net $held
  set key "$name/$pin"
  if {[dict exists $hold_chains $key]} {
    set first [lindex [dict get $hold_chains $key] 0]
    set net [[[[find_inst $first] findITerm A] getNet] getName]
    eco_connect $buffer A $net
    eco_connect $buffer Y $held
    eco_connect $first A $held
  } else {
    set net [[[[find_inst $name] findITerm $pin] getNet] getName]
    eco_connect $buffer A $net
    eco_connect $buffer Y $held
    eco_connect $name $pin $held
  }
  dict set hold_chains $key [concat [list $buffer] [expr {[dict exists $hold_chains $key] ? [dict get $hold_chains $key] : {}}]]
}

proc eco_done {} {
  global kept_nets
  foreach net $kept_nets {
    $net setDoNotTouch 1
  }
}

source $::env(ECO_PATCH)
if {[info exists ::env(ECO_HOLD)] && [file exists $::env(ECO_HOLD)]} {
  source $::env(ECO_HOLD)
  eco_done
}
set taken_list [open $out/taken.txt w]
foreach inst $taken {
  puts $taken_list [$inst getName]
}
close $taken_list

# The routed layout comes back through DEF, which has no dont_touch, so the
# flags are kept beside it.
set kept [open $out/dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $kept "inst\t[$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $kept "net\t[$net getName]"
  }
}
close $kept

# ------------------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------------------
# A net wired on M1 to M4 alone is routed again as a whole. A net with
# wiring above M4 keeps it, and may only gain pins: a branch is routed from
# each new pin to the nearest of its old pins.
proc upper_wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shape  [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [lmap box [$via getBoxes] {[$box getTechLayer] getRoutingLevel}]
    } else {
      set layers [list [[$shape getTechLayer] getRoutingLevel]]
    }
    if {[tcl::mathfunc::max {*}$layers] > 4} {
      return 1
    }
  }
  return 0
}

set plan [open $out/eco_nets.tsv w]
puts $plan "# generated by flow/eco_apply.tcl; nets of the patch and how each is routed"
set touched [lsort -unique $touched]
set rerouted 0
set tapped 0
foreach name $touched {
  set net [find_net $name]
  set now [lsort [lmap iterm [$net getITerms] {pin_name $iterm}]]
  set before [expr {[dict exists $start_pins $name] ? [dict get $start_pins $name] : {}}]
  set lost [lmap pin $before {expr {$pin in $now ? [continue] : $pin}}]
  set gained [lmap pin $now {expr {$pin in $before ? [continue] : $pin}}]
  set upper [upper_wiring $net]
  if {$upper && [llength $lost]} {
    utl::error FLW 208 "eco: $name is wired above M4 and loses [join $lost {, }]"
  }
  if {!$upper} {
    puts $plan "route\t$name"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
    continue
  }
  foreach pin $gained {
    foreach iterm [$net getITerms] {
      if {[pin_name $iterm] eq $pin} {
        lassign [pin_centre $iterm] x y
      }
    }
    set anchor ""
    set best 1e18
    foreach other $before {
      lassign [dict get $pin_places $other] ox oy
      set d [expr {hypot($ox - $x, $oy - $y)}]
      if {$d < $best} {
        set best $d
        set anchor $other
      }
    }
    puts $plan [format "tap\t%s\t%s\t%s\t%.1f" $name $pin $anchor [expr {$best / double($dbu)}]]
    incr tapped
  }
}
close $plan
puts "eco: [llength $taken] spares taken, [llength $touched] nets touched, $rerouted routed again, $tapped branches"

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    utl::error FLW 206 "eco: $name is a new cell"
  }
  if {[dict get $start_cells $name] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
    puts "eco: changed $name"
    incr moved
  }
}
if {$moved || [$block getInsts] eq "" || [llength [$block getInsts]] != [dict size $start_cells]} {
  utl::error FLW 207 "eco: cells of the released layout changed"
}

write_db $out/eco_patched.odb
write_def $out/eco_patched.def
