# ==============================================================================
# eco_route.tcl : route of the touched nets, other wiring held
# ==============================================================================

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF_IN)

set block [ord::get_db_block]

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 241 "eco_route: no net $name"
  }
  return $net
}

proc shape_via {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return $via
}

# ------------------------------------------------------------------------------
# Touched nets
# ------------------------------------------------------------------------------
set touched {}
set stream [open $::env(ECO_NETS)]
foreach line [split [read $stream] "\n"] {
  set name [string trim $line]
  if {$name ne ""} {
    set net [find_net $name]
    dict set touched [$net getName] $net
  }
}
close $stream

# Branches: a net that only gained pins keeps its wiring in the layout,
# and here only its new pins and the old pins nearest to them are left on
# it, without wiring, so that the router draws the branch alone. Its own
# wiring is out of this session, so each such net is routed in a session of
# its own.
if {[info exists ::env(ECO_TAPS)] && $::env(ECO_TAPS) ne ""} {
  set keep {}
  set stream [open $::env(ECO_TAPS)]
  foreach line [split [read $stream] "\n"] {
    if {[string trim $line] eq ""} continue
    lassign [split $line "\t"] name pin anchor
    set net [find_net $name]
    dict set touched [$net getName] $net
    dict lappend keep [$net getName] $pin $anchor
  }
  close $stream
  dict for {name pins} $keep {
    set net [dict get $touched $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set found 0
    foreach iterm [$net getITerms] {
      if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $pins} {
        incr found
      } else {
        $iterm disconnect
      }
    }
    foreach bterm [$net getBTerms] {
      if {"PIN [$bterm getName]" ni $pins} {
        $bterm disconnect
      }
    }
    if {$found < 2} {
      utl::error FLW 246 "eco_route: branch of $name finds $found of its pins"
    }
  }
}

if {[dict size $touched] == 0} {
  utl::error FLW 242 "eco_route: no net to route"
}

dict for {name net} $touched {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    utl::error FLW 243 "eco_route: $name is a special or supply net"
  }
  if {[$net getWire] ne "NULL"} {
    utl::error FLW 244 "eco_route: $name still has wiring in $::env(ECO_DEF_IN)"
  }
}

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------
# The router moves the wires of regular nets to make way, FIXED ones too.
# Every other net therefore becomes special, its wire shapes and vias copied
# one to one into special wiring, which the router only sees as obstruction.
# Nets without wiring become special as well, so that nothing else is routed.
set shape  [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held      0
set held_bare 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    incr held_bare
    continue
  }
  set swire [odb::dbSWire_create $net FIXED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire [shape_via $shape] $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}

# Count and coordinate sum of the held shapes, and the held nets that have
# regular wiring
proc held_wiring {} {
  global touched
  set count 0
  set sum   0
  set wired 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $touched [$net getName]]} continue
    if {[$net getWire] ne "NULL"} {
      incr wired
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr count
        incr sum [expr {[$box xMin] + [$box yMin] + [$box xMax] + [$box yMax]}]
      }
    }
  }
  return [list $count $sum $wired]
}
set held_before [held_wiring]
puts "eco_route: $held nets held with [lindex $held_before 0] shapes, $held_bare without wiring"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
set bottom_layer M2
set top_layer    M4

set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer 0.25
global_route -congestion_iterations 30 -verbose

detailed_route -output_drc $::env(ECO_REPORT) \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter 30 -verbose 1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# Metal of a net as {id layer xMin yMin xMax yMax}, a via giving one entry
# for each of its metal layers under one id
proc net_shapes {net} {
  set found {}
  set id 0
  set shape  [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    incr id
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      foreach box [[shape_via $shape] getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        lappend found [list $id [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                         [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
    } else {
      lappend found [list $id [[$shape getTechLayer] getName] \
                       [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $found
}

proc terminal_shapes {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set transform [[$iterm getInst] getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        lappend found [list [$iterm getName] [$layer getName] \
                         [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend found [list "PIN [$bterm getName]" [[$box getTechLayer] getName] \
                         [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $found
}

proc root {parents node} {
  upvar $parents parent
  while {$parent($node) ne $node} {
    set parent($node) $parent($parent($node))
    set node $parent($node)
  }
  return $node
}

# Terminals that the wiring, by metal alone, leaves apart from the first
proc open_terminals {net} {
  set items {}
  foreach item [net_shapes $net] {
    lappend items [lreplace $item 0 0 "wire [lindex $item 0]"]
  }
  set items [concat $items [terminal_shapes $net]]
  foreach item $items {
    set parent([lindex $item 0]) [lindex $item 0]
  }
  set count [llength $items]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $items $i] a layer ax1 ay1 ax2 ay2
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $items $j] b other bx1 by1 bx2 by2
      if {$other ne $layer || $bx1 > $ax2 || $ax1 > $bx2 || $by1 > $ay2 || $ay1 > $by2} continue
      set parent([root parent $a]) [root parent $b]
    }
  }
  set terminals {}
  foreach item $items {
    if {![string match "wire *" [lindex $item 0]]} {
      lappend terminals [lindex $item 0]
    }
  }
  set terminals [lsort -unique $terminals]
  set first [root parent [lindex $terminals 0]]
  set apart {}
  foreach terminal $terminals {
    if {[root parent $terminal] ne $first} {
      lappend apart $terminal
    }
  }
  return $apart
}

proc net_layers {net} {
  set layers {}
  set shape  [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      foreach box [[shape_via $shape] getBoxes] {
        lappend layers [$box getTechLayer]
      }
    } else {
      lappend layers [$shape getTechLayer]
    }
  }
  return [lsort -unique $layers]
}

set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set dbu       [$block getDbUnitsPerMicron]
set faults    0
foreach name [lsort -dictionary [dict keys $touched]] {
  set net [dict get $touched $name]
  set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terminals < 2} {
    puts [format "eco_route: %-40s %2d terminal, no wiring needed" $name $terminals]
    continue
  }
  if {[$net getWire] eq "NULL"} {
    puts "eco_route: $name is not routed"
    incr faults
    continue
  }

  set names {}
  set upper {}
  foreach layer [net_layers $net] {
    lappend names [$layer getName]
    set level [$layer getRoutingLevel]
    if {[$layer getType] eq "CUT"} {
      set level [[$layer getUpperLayer] getRoutingLevel]
    }
    if {$level > $top_level} {
      lappend upper [$layer getName]
    }
  }
  puts [format "eco_route: %-40s %2d terminals, %7.2f um, layers %s" $name $terminals \
          [expr {[[$net getWire] getLength] / double($dbu)}] [join [lsort -dictionary $names] " "]]
  if {[llength $upper]} {
    puts "eco_route: $name uses [join [lsort -dictionary $upper] " "] above $top_layer"
    incr faults
  }

  set apart [open_terminals $net]
  if {[llength $apart]} {
    puts "eco_route: $name leaves [llength $apart] terminals open: [join [lrange $apart 0 4] ", "]"
    incr faults
  }
}

set held_after [held_wiring]
if {$held_after ne $held_before} {
  puts "eco_route: held wiring changed (shapes, coordinate sum, nets with regular wiring):\
        $held_before before, $held_after after"
  incr faults
}

set violations [detailed_route_num_drvs]
puts "eco_route: [dict size $touched] touched nets, $violations router violations"
if {$violations} {
  incr faults
}

write_def $::env(ECO_DEF_OUT)

if {$faults} {
  utl::error FLW 245 "eco_route: $faults faults, see above and $::env(ECO_REPORT)"
}
