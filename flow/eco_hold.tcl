# ==============================================================================
# eco_hold.tcl : hold of the new paths, mended by budgeted spare buffers
# ==============================================================================
# Runs in the layout flow's environment on the ECO's final database and its
# extracted parasitics, once a mode. Adds to ECO_HOLD the spare buffers that
# the endpoints short of hold at the fast corner need, from the budget of
# the patch, and says how many it added.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
source $::env(ECO_MODE_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Sign-off reads about 3 ps less hold than the flow's extraction, and the
# released layout keeps 7 ps here. A spare BUFx2 of a nearby group and its
# wire give about 15 ps at the fast corner (run r54).
set hold_margin  10.0
set buffer_delay 15.0

proc read_table {path} {
  set rows {}
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string match "#*" $line]} continue
    lappend rows [split $line "\t"]
  }
  close $stream
  return [lrange $rows 1 end]
}

set stream [open $::env(ECO_TAKEN)]
set taken  [lsearch -all -inline -not [split [string trim [read $stream]] "\n"] {}]
close $stream
set budget [read_table $::env(ECO_BUDGET)]
# Buffers of earlier passes are in the layout read here. Those that the
# other mode added in this pass are not, and their endpoints wait for the
# next pass.
proc hold_lines {path} {
  set found {}
  if {[file exists $path]} {
    set stream [open $path]
    foreach line [split [read $stream] "\n"] {
      if {[lindex $line 0] eq "eco_hold_buffer"} {
        lappend found $line
      }
    }
    close $stream
  }
  return $found
}

set lines   [hold_lines $::env(ECO_HOLD)]
set used    [lmap line $lines {lindex $line 1}]
set waiting {}
foreach line $lines {
  if {$line ni [hold_lines $::env(ECO_HOLD_BEFORE)]} {
    lappend waiting "[lindex $line 2]/[lindex $line 3]"
  }
}

# ------------------------------------------------------------------------------
# Endpoints of the new paths
# ------------------------------------------------------------------------------
# The data and scan inputs of the taken flops, every register input that a
# taken spare or a hold buffer drives, and every register input on a net
# that the change routed again or branched, clock leaves included.
set endpoints {}
set collateral {}
set stream [open $::env(ECO_NETS)]
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string match "#*" $line]} continue
  set net [$block findNet [lindex [split $line "\t"] 1]]
  if {$net eq "NULL"} {
    utl::error FLW 252 "eco_hold: no net [lindex [split $line "\t"] 1]"
  }
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    if {[string first spare_ [$inst getName]] == 0 && [$inst getName] ni $taken} continue
    set pin [[$load getMTerm] getName]
    if {$pin eq "CLK"} {
      lappend collateral "[$inst getName]/D" "[$inst getName]/SI"
    } elseif {$pin in {D SI}} {
      lappend collateral "[$inst getName]/$pin"
    }
  }
}
foreach name [concat $taken $used] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 250 "eco_hold: no instance $name"
  }
  if {[[$inst getMaster] isSequential]} {
    lappend endpoints "$name/D" "$name/SI"
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
        lappend endpoints "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
  }
}
set endpoints [lsort -unique $endpoints]
set collateral [lsort -unique [lmap pin $collateral {expr {$pin in $endpoints ? [continue] : $pin}}]]
set stream [open $::env(ECO_ENDPOINTS) w]
puts $stream [join [concat $endpoints $collateral] "\n"]
close $stream

proc worst_hold {pin} {
  set paths [find_timing_paths -to [get_pins $pin] -path_delay min -group_path_count 1 -scene fast]
  if {[llength $paths] == 0} {
    return ""
  }
  return [expr {[get_property [lindex $paths 0] slack] * 1.0}]
}

# ------------------------------------------------------------------------------
# Buffers for the endpoints short of hold
# ------------------------------------------------------------------------------
set added 0
foreach pin $endpoints {
  set slack [worst_hold $pin]
  if {$slack eq ""} {
    puts [format "eco_hold: %-48s not timed in this mode" $pin]
    continue
  }
  puts [format "eco_hold: %-48s %6.1f ps at the fast corner" $pin $slack]
  if {$slack >= $hold_margin || $pin in $waiting} continue
  set count [expr {int(ceil(($hold_margin - $slack) / $buffer_delay))}]
  # The database escapes brackets in names, and the budget does not.
  set inst_name [string map {\\ {}} [file dirname $pin]]
  set pin_name  [file tail $pin]
  foreach row $budget {
    lassign $row buffer group owner owner_pin
    if {$count == 0} break
    if {[string map {\\ {}} $owner] ne $inst_name || $owner_pin ne $pin_name || $buffer in $used} continue
    lappend lines [list eco_hold_buffer $buffer $owner $pin_name]
    lappend used $buffer
    incr count -1
    incr added
  }
  if {$count > 0} {
    utl::error FLW 251 "eco_hold: $pin needs $count buffers more than its budget holds"
  }
}

# Registers on the rerouted nets and on the tapped clock leaves keep their
# own paths. They get no buffer, and only the flow's 3 ps over sign-off is
# asked of them.
set collateral_floor 3.0
set short 0
foreach pin $collateral {
  set slack [worst_hold $pin]
  if {$slack eq ""} continue
  if {$slack < $collateral_floor} {
    puts [format "eco_hold: %-48s %6.1f ps at the fast corner, below %.1f" $pin $slack $collateral_floor]
    incr short
  }
}
if {$short} {
  utl::error FLW 253 "eco_hold: $short registers beside the change fall below $collateral_floor ps of hold"
}
set worst ""
foreach pin $collateral {
  set slack [worst_hold $pin]
  if {$slack ne "" && ($worst eq "" || $slack < [lindex $worst 0])} {
    set worst [list $slack $pin]
  }
}
if {$worst ne ""} {
  puts [format "eco_hold: %d registers beside the change, worst %.1f ps at %s" [llength $collateral] {*}$worst]
}

set stream [open $::env(ECO_HOLD) w]
puts $stream "# generated by flow/eco_hold.tcl; spare buffers for hold on the new paths"
foreach line $lines {
  puts $stream $line
}
close $stream
puts "eco_hold: $added buffers added, [llength $lines] in all"

# Record of the taken spares: those of the patch and the hold buffers
set record [open $::env(ECO_RECORD)]
set text [read $record]
close $record
set stream [open $::env(ECO_RECORD_OUT) w]
puts -nonewline $stream [string map {"# generated by flow/eco_patch.py;" "# generated by flow/eco_patch.py and flow/eco_hold.tcl;"} $text]
foreach line $lines {
  lassign $line command buffer owner pin
  foreach row $budget {
    if {[lindex $row 0] eq $buffer} {
      puts $stream [join [list $buffer BUFx2_ASAP7_75t_L [lindex $row 1] [lindex $row 4] "hold buffer of $owner/$pin"] "\t"]
    }
  }
}
close $stream
