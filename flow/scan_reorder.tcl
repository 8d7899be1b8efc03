# ==============================================================================
# scan_reorder.tcl : scan chains restitched in clock-tree order
# ==============================================================================
# The first stitch follows placement, so most neighbours on a chain hang on
# different leaves of the clock tree, and their bare shift path then takes
# the skew and the derates of two branches. Once the trees are built, each
# domain's flops are chained in depth-first order of its tree instead.

source $::env(DCU_ROOT)/flow/spare_rule.tcl

set block [ord::get_db_block]

set scan_domains {clk_core {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
                  clk_axi  {15}}
set reset_ports  {rst_core_n rst_axi_n}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# The input net of a cell of the tree (buffer, inverter or clock gate), else NULL.
proc tree_input {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^ICG} $name]} {
    return [[$inst findITerm CLK] getNet]
  }
  if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  return NULL
}

proc input_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# The port behind a net, through cells of the tree or repeaters, else "".
proc root_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set port [input_port_of $net]
    if {$port ne ""} {
      return $port
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set net [tree_input [$driver getInst]]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Every clock net names the nets that its cells drive, and the flops on it.
# The hook runs inside a procedure, so the tables that the walk shares are
# global.
set ::scan_children {}
set ::scan_sinks    {}
set ::scan_centres  {}
set first_stages    {}
set domain_flops    {}
set spares          0
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  if {[is_spare_flop $inst]} {
    incr spares
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set port [root_port $net]
  if {![dict exists $scan_domains $port]} {
    utl::error FLW 161 "scan flop [$inst getName] is clocked from '$port', which has no chains"
  }
  dict lappend ::scan_sinks [$net getId] $inst
  dict incr domain_flops $port
  while {[input_port_of $net] eq ""} {
    set parent [tree_input [[$net getFirstOutput] getInst]]
    if {$parent eq "NULL"} {
      utl::error FLW 162 "clock net [$net getName] is driven by a cell outside the tree"
    }
    set known [dict exists $::scan_children [$parent getId]]
    if {!$known || [lsearch -exact [dict get $::scan_children [$parent getId]] $net] < 0} {
      dict lappend ::scan_children [$parent getId] $net
    }
    if {$known} break
    set net $parent
  }
  if {[root_port [[$inst findITerm D] getNet]] in $reset_ports} {
    dict set first_stages [$inst getName] 1
  }
}

# Flops below each net, with their mean location, for the order of branches.
proc subtree_centre {net} {
  set id [$net getId]
  if {[dict exists $::scan_centres $id]} {
    return [dict get $::scan_centres $id]
  }
  set x 0.0
  set y 0.0
  set count 0
  if {[dict exists $::scan_sinks $id]} {
    foreach inst [dict get $::scan_sinks $id] {
      lassign [centre $inst] cx cy
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
      incr count
    }
  }
  if {[dict exists $::scan_children $id]} {
    foreach child [dict get $::scan_children $id] {
      lassign [subtree_centre $child] cx cy weight
      set x [expr {$x + $cx * $weight}]
      set y [expr {$y + $cy * $weight}]
      incr count $weight
    }
  }
  set result [list [expr {$count ? $x / $count : 0}] [expr {$count ? $y / $count : 0}] $count]
  dict set ::scan_centres $id $result
  return $result
}

# Depth-first walk: the flops of a leaf nearest first, then the branches,
# each time the one whose flops lie nearest to the last flop taken.
proc walk {net} {
  set id [$net getId]
  if {[dict exists $::scan_sinks $id]} {
    set left [dict get $::scan_sinks $id]
    while {[llength $left]} {
      set best 0
      set best_distance ""
      for {set i 0} {$i < [llength $left]} {incr i} {
        set gap [distance $::scan_here [centre [lindex $left $i]]]
        if {$best_distance eq "" || $gap < $best_distance} {
          set best $i
          set best_distance $gap
        }
      }
      set inst [lindex $left $best]
      lappend ::scan_order $inst
      set ::scan_here [centre $inst]
      set left [lreplace $left $best $best]
    }
  }
  if {[dict exists $::scan_children $id]} {
    set left [dict get $::scan_children $id]
    while {[llength $left]} {
      set best 0
      set best_distance ""
      for {set i 0} {$i < [llength $left]} {incr i} {
        set gap [distance $::scan_here [lrange [subtree_centre [lindex $left $i]] 0 1]]
        if {$best_distance eq "" || $gap < $best_distance} {
          set best $i
          set best_distance $gap
        }
      }
      walk [lindex $left $best]
      set left [lreplace $left $best $best]
    }
  }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# A net left without loads loses its repeater, and so on up the old path.
proc sweep {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]] || [[$driver getInst] isDoNotTouch]} {
      return
    }
    set inst [$driver getInst]
    set input [tree_input $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# The net that a scan input port drives behind its own port buffer.
proc head_net {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater $inst] && [string match input* [$inst getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# The tail joins the scan output's port buffer, or the port itself.
proc join_tail {block chain net} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$bterm getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [is_repeater [$driver getInst]] && [string match output* [[$driver getInst] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    if {$old ne $net} {
      $input disconnect
      $input connect $net
      sweep $old
    }
    return
  }
  if {$port_net ne $net} {
    $bterm disconnect
    $bterm connect $net
    sweep $port_net
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.tsv w]
puts $report "chain\tdomain\tposition\tinstance"
set old_nets {}
dict for {port chains} $scan_domains {
  set root [[$block findBTerm $port] getNet]
  set ::scan_order {}
  set ::scan_here [lrange [subtree_centre $root] 0 1]
  walk $root
  set order $::scan_order
  set total [llength $order]
  if {$total != [dict get $domain_flops $port]} {
    utl::error FLW 163 "the tree of $port reaches $total of its [dict get $domain_flops $port] scan flops"
  }
  set count [llength $chains]
  for {set part 0} {$part < $count} {incr part} {
    set chain [lindex $chains $part]
    set members [lrange $order [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]

    # A synchronizer's first stage may sit inside a chain, never at its end.
    if {[dict exists $first_stages [[lindex $members end] getName]]} {
      set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }

    set previous [head_net $block $chain]
    set position 0
    foreach inst $members {
      set si [$inst findITerm SI]
      set old [$si getNet]
      if {$old ne "NULL" && $old ne $previous} {
        $si disconnect
        lappend old_nets [$old getName]
      }
      if {[$si getNet] eq "NULL"} {
        $si connect $previous
      }
      set previous [output_net $block $inst]
      puts $report "$chain\t[dict get {clk_core core_clk clk_axi axi_clk} $port]\t$position\t[$inst getName]"
      incr position
    }
    join_tail $block $chain $previous
    puts "scan_reorder: chain $chain ($port) holds [llength $members] flops"
  }
}
close $report
if {$spares} {
  puts "scan_reorder: $spares spare flops with a tied clock left off the chains"
}
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    sweep $net
  }
}
