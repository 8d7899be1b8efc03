# ==============================================================================
# bank_regions.tcl : placement regions of the bank MACs and the blend
# ==============================================================================
# Each knot pair's channel holds the read and address registers and the first
# multiplier stage, but not two whole bank MACs. The two MACs of a pair are
# therefore confined to the channel and the half of the middle band beside it.
# A MAC is matched to its macro by the read data that it takes.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc plain {name} {
  return [string map {\\ {}} $name]
}

# ------------------------------------------------------------------------------
# Bank MAC instances, as synthesis lists them
# ------------------------------------------------------------------------------
set listing [expr {[info exists ::env(BANK_MAC_LIST)] ? $::env(BANK_MAC_LIST) : ""}]
if {$listing eq "" || ![file exists $listing]} {
  puts "bank_regions: no list of bank MAC instances, so no regions are made"
  return
}
set channel [open $listing]
set prefixes [lsearch -all -inline -not [split [read $channel] "\n"] {}]
close $channel

set members {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  foreach prefix $prefixes {
    if {[string first "$prefix." $name] == 0} {
      dict lappend members $prefix $inst
      break
    }
  }
}
if {[dict size $members] != [llength $prefixes]} {
  puts "bank_regions: cells of only [dict size $members] of [llength $prefixes] bank MACs carry their path, so no regions are made"
  return
}

# ------------------------------------------------------------------------------
# Knot macros and the MAC that reads each one
# ------------------------------------------------------------------------------
set owner {}
set bank_macros {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {u_knot_store.*g_plane\[([0-9]+)\].*g_bank\[([0-9]+)\]} $name -> plane bank]} continue
  dict lappend bank_macros $plane,$bank $inst

  # Follow the read data through up to three cells and count the MAC cells met.
  set votes {}
  set front {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend front [$iterm getNet]
    }
  }
  set seen {}
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $front {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        set cell_name [plain [$cell getName]]
        if {[dict exists $seen $cell_name]} continue
        dict set seen $cell_name 1
        foreach prefix $prefixes {
          if {[string first "$prefix." $cell_name] == 0} {
            dict incr votes $prefix
          }
        }
        foreach out [$cell getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set front $next
  }
  if {![dict size $votes]} {
    utl::error FLW 121 "no bank MAC reads the macro $name"
  }
  set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  dict set owner $best [list $plane $bank $inst]
}

# ------------------------------------------------------------------------------
# Regions: the pair's channel and the half of the middle band beside it
# ------------------------------------------------------------------------------
# The halo on the macro edges that face the middle band is that of the
# macros, and 2 um on their pin edges.
set halo 2.0
set pairs {}
dict for {prefix where} $owner {
  lassign $where plane bank inst
  dict lappend pairs "$plane,[expr {$bank / 2}]" $prefix $inst
}

set north_bottom 1e9
set south_top    -1e9
set north_halo   0.0
set south_halo   0.0
dict for {key macros} $bank_macros {
  foreach inst $macros {
    set box [$inst getBBox]
    set keepout [$inst getHalo]
    if {[lindex [split $key ,] 0] == 0} {
      set north_bottom [expr {min($north_bottom, [$box yMin] / double($dbu))}]
      set north_halo   [expr {max($north_halo, [$keepout yMin] / double($dbu))}]
    } else {
      set south_top  [expr {max($south_top, [$box yMax] / double($dbu))}]
      set south_halo [expr {max($south_halo, [$keepout yMax] / double($dbu))}]
    }
  }
}
set band_bottom [expr {$south_top + $south_halo}]
set band_top    [expr {$north_bottom - $north_halo}]
set band_middle [expr {($band_bottom + $band_top) / 2.0}]

proc to_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

dict for {key entries} $pairs {
  lassign [split $key ,] plane pair
  set left  1e9
  set right -1e9
  set low   1e9
  set high  -1e9
  foreach {prefix inst} $entries {
    regexp {g_bank\[([0-9]+)\]} [plain [$inst getName]] -> bank
    foreach macro [dict get $bank_macros $plane,$bank] {
      set box [$macro getBBox]
      set left  [expr {min($left,  [$box xMin] / double($dbu))}]
      set right [expr {max($right, [$box xMax] / double($dbu))}]
      set low   [expr {min($low,   [$box yMin] / double($dbu))}]
      set high  [expr {max($high,  [$box yMax] / double($dbu))}]
    }
  }
  set macro_width [expr {[[[lindex $entries 1] getMaster] getWidth] / double($dbu)}]

  set region [odb::dbRegion_create $block "bank_pair_${plane}_$pair"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [to_dbu [expr {$left + $macro_width + $halo}]] [to_dbu $low] \
                            [to_dbu [expr {$right - $macro_width - $halo}]] [to_dbu $high]
  if {$plane == 0} {
    odb::dbBox_create $region [to_dbu $left] [to_dbu $band_middle] [to_dbu $right] [to_dbu $band_top]
  } else {
    odb::dbBox_create $region [to_dbu $left] [to_dbu $band_bottom] [to_dbu $right] [to_dbu $band_middle]
  }

  set group [odb::dbGroup_create $region "bank_macs_${plane}_$pair"]
  set count 0
  foreach {prefix inst} $entries {
    foreach cell [dict get $members $prefix] {
      $group addInst $cell
      incr count
    }
  }

  # The read and row registers of the pair's two macros join the group, so
  # that they are placed in the channel at the macro pins.
  set store 0
  foreach {prefix inst} $entries {
    regexp {g_bank\[([0-9]+)\]} [plain [$inst getName]] -> bank
    set bank_prefix "u_knot_store.g_plane\[$plane\].g_bank\[$bank\]."
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isBlock] || [$cell getGroup] ne "NULL"} continue
      if {[string first $bank_prefix [plain [$cell getName]]] == 0} {
        $group addInst $cell
        incr store
      }
    }
  }

  # The halves of dcu_m128 have read data selects and address multiplexers
  # at their pins, which synthesis leaves without an instance path. The
  # cells on each half's read data, address and enable pins join the group,
  # since a cell outside it is kept out of the channel. The write data bus
  # is shared by every macro and stays out.
  if {[info exists ::env(DCU_BAND_HALO)]} {
    foreach {prefix inst} $entries {
      regexp {g_bank\[([0-9]+)\]} [plain [$inst getName]] -> bank
      foreach macro [dict get $bank_macros $plane,$bank] {
        foreach iterm [$macro getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match wd_in* [[$iterm getMTerm] getName]]} continue
          foreach other [$net getITerms] {
            set cell [$other getInst]
            if {[[$cell getMaster] isBlock] || [[$cell getMaster] isSequential] || [$cell getGroup] ne "NULL"} continue
            $group addInst $cell
            incr store
          }
        }
      }
    }
  }
  puts "bank_regions: region bank_pair_${plane}_$pair holds $count cells of [expr {[llength $entries] / 2}] bank MACs and $store knot store cells"
}

# ------------------------------------------------------------------------------
# East strip: the plane sums and the blend
# ------------------------------------------------------------------------------
# The blend takes the eight bank sums at edge 12 and forms the plane sums,
# the blend products and err from there. Those registers are confined to
# the part of the east strip beside the middle band, between the macros and
# the core's east edge, so that the sums cross the middle band on the
# transfer of edge 12 alone, and the blend stays as compact as the bank
# MACs. The output queue takes the rest of the strip.
set core       [$block getCoreArea]
set macro_east 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_east [expr {max($macro_east, [[$inst getBBox] xMax] / double($dbu))}]
  }
}
set strip_left  [expr {$macro_east + $halo}]
set strip_right [expr {[$core xMax] / double($dbu)}]
if {$strip_right - $strip_left < 10.0} {
  utl::error FLW 122 [format "the east strip is %.1f um wide, too narrow for the blend" [expr {$strip_right - $strip_left}]]
}

# The region covers only as much of the band as its registers fill to the
# blend density, centred on the band, so that the output queue keeps the
# rest of the strip beside its pins. A region holds no other cells, and the
# whole band's width of the east strip would leave the queue too few rows.
set blend_density   0.55
set blend_registers {partial_sum_12 plane_sum plane_weight high_sum high_carry low_carry phase_error}
set members {}
set area 0.0
foreach cell [$block getInsts] {
  if {[$cell getGroup] ne "NULL"} continue
  set name [plain [$cell getName]]
  foreach register $blend_registers {
    if {[string first "u_blend.$register" $name] == 0} {
      lappend members $cell
      set master [$cell getMaster]
      set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
      break
    }
  }
}
if {![llength $members]} {
  utl::error FLW 123 "no register carries the path of the blend's sums, so the blend has no region"
}
set band_height [expr {$band_top - $band_bottom}]
set height [expr {min($band_height, $area / $blend_density / ($strip_right - $strip_left))}]
set low  [expr {$band_middle - $height / 2}]
set high [expr {$band_middle + $height / 2}]

set region [odb::dbRegion_create $block "blend"]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [to_dbu $strip_left] [to_dbu $low] [to_dbu $strip_right] [to_dbu $high]
set group [odb::dbGroup_create $region "blend"]
foreach cell $members {
  $group addInst $cell
}
puts [format "bank_regions: region blend (x %.1f to %.1f, y %.1f to %.1f um) holds %d blend registers of %.1f um2" \
        $strip_left $strip_right $low $high [llength $members] $area]

# ------------------------------------------------------------------------------
# Output queue control beside pix_out_ready
# ------------------------------------------------------------------------------
# The queue's pointers and port selects stand at the north end of the east
# strip, where the pin plan puts pix_out_ready, as they did in release 3.0,
# while its credit count stays free for pix_in_ready on the west edge. Left
# free in the derivative, they went with the credit count to the west end
# of the north knot row, and pix_out_ready reached the queue's clock gates
# 94 ps late after global routing (trial t8). The clock gates stay free, so
# that the tree places each at the centre of its entry: confined here too,
# they clocked entries 93 um away, and the latest register came at 310.9 ps
# (trial t12). The region is sized for its cells at the blend density.
# dcu takes it from revision 4.1 on (DCU_QUEUE_REGION).
if {[info exists ::env(DCU_BAND_HALO)] || [info exists ::env(DCU_QUEUE_REGION)]} {
  set control {}
  set area 0.0
  foreach cell [$block getInsts] {
    if {[$cell getGroup] ne "NULL"} continue
    set name [plain [$cell getName]]
    if {[regexp {^u_out_fifo\.(u_enable_select|u_state_select|read_pointer|write_pointer|read_lap|write_lap|head_valid)} $name]} {
      lappend control $cell
      set master [$cell getMaster]
      set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
  }
  if {![llength $control]} {
    utl::error FLW 128 "no cell carries the path of the output queue's control"
  }
  set height [expr {$area / $blend_density / ($strip_right - $strip_left)}]
  set high [expr {[$core yMax] / double($dbu)}]
  set low  [expr {$high - $height}]

  set region [odb::dbRegion_create $block "queue_control"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [to_dbu $strip_left] [to_dbu $low] [to_dbu $strip_right] [to_dbu $high]
  set group [odb::dbGroup_create $region "queue_control"]
  foreach cell $control {
    $group addInst $cell
  }
  puts [format "bank_regions: region queue_control (x %.1f to %.1f, y %.1f to %.1f um) holds %d cells of the output queue's control, %.1f um2" \
          $strip_left $strip_right $low $high [llength $control] $area]
}
