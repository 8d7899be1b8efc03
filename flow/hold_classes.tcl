# ==============================================================================
# hold_classes.tcl : hold buffers by the class of path they repair
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DCU_ROOT)/flow/spare_rule.tcl
source $::env(DCU_ROOT)/flow/macro_clock.tcl
set stage $::env(STAGE)
load_design $stage.odb $stage.sdc

set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ($stage.spef)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# The flow's own constraints, with scan_en free, as the repair saw them
set ::clock_tree_built 1
source [expr {[info exists ::env(DCU_CONSTRAINTS)] ? $::env(DCU_CONSTRAINTS) : "$::env(DCU_ROOT)/constraints"}]/dcu.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------
# The repair names every buffer that it adds for hold holdN. Anything else of
# that name would be counted wrongly, so it stops the report.
set clocked {}
foreach cell [all_registers -cells -clock [all_clocks]] {
  dict set clocked [string map {\\ {}} [get_full_name $cell]] 1
}
# After a metal-only change, the spares that its record lists as taken
# (SPARE_TAKEN) are logic.
set taken {}
if {[info exists ::env(SPARE_TAKEN)]} {
  set stream [open $::env(SPARE_TAKEN)]
  foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "instance\t*" $line]} continue
    lappend taken [lindex [split $line "\t"] 0]
  }
  close $stream
  if {![llength $taken]} {
    utl::error FLW 175 "hold_classes: $::env(SPARE_TAKEN) lists no spare"
  }
}

set buffers {}
set flops 0
set cells 0
set spares 0
set unclocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isBlock]} continue
  if {[string first $::spare_prefix [$inst getName]] == 0 && [$inst getName] ni $taken} {
    incr spares
    if {[$master isSequential] && ![is_spare_flop $inst]} {
      lappend unclocked [$inst getName]
    }
    continue
  }
  incr cells
  if {[$master isSequential] && ![regexp {^ICG} [$master getName]]} {
    incr flops
    if {![dict exists $clocked [string map {\\ {}} [$inst getName]]]} {
      lappend unclocked [$inst getName]
    }
  }
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  if {![regexp {^(BUF|HB)} [$master getName]]} {
    utl::error FLW 171 "[$inst getName] is a [$master getName], not a buffer"
  }
  lappend buffers $inst
}
if {[llength $unclocked]} {
  utl::error FLW 174 "[llength $unclocked] flops reached by no clock, such as [lindex $unclocked 0]"
}
if {![llength $buffers]} {
  utl::error FLW 172 "no hold buffer (holdN) in $stage"
}

# ------------------------------------------------------------------------------
# Class of the worst early path through each buffer
# ------------------------------------------------------------------------------
# The clock gate of a dcu_m128 half counts as part of the half, since its
# enable is the macro's own ce_in.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gate [macro_clock_gate $inst]
  if {$gate ne "NULL"} {
    dict set macro_gates [$gate getName] 1
  }
}

proc instance_of {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    return NULL
  }
  return [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
}

proc is_register {inst} {
  return [expr {$inst ne "NULL" && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]}]
}

proc path_class {path} {
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  set start_inst [instance_of $start]
  set end_inst   [instance_of $end]
  set start_clock [get_name [get_property $path startpoint_clock]]
  set end_clock   [get_name [get_property $path endpoint_clock]]
  set start_name  [get_full_name $start]
  set end_pin     [expr {$end_inst eq "NULL" ? "" : [get_property $end lib_pin_name]}]

  if {$end_inst ne "NULL" && [[$end_inst getMaster] isBlock]} {
    return macro_input
  }
  if {$end_inst ne "NULL" && $end_pin eq "ENA" && [dict exists $::macro_gates [$end_inst getName]]} {
    return macro_input
  }
  if {$end_inst eq "NULL"} {
    return [expr {[string match scan_out* [get_full_name $end]] ? "scan_port" : "output_port"}]
  }
  if {$start_inst eq "NULL"} {
    if {[string match scan_* $start_name]} {
      return scan_port
    }
    return input_port
  }
  if {![is_register $start_inst] || ![is_register $end_inst]} {
    return unknown
  }
  if {$end_pin eq "SI"} {
    return [expr {$start_clock eq $end_clock ? "scan_link" : "unknown"}]
  }
  if {$start_clock ne $end_clock} {
    return crossing
  }
  if {$end_pin in {D ENA}} {
    return functional
  }
  return unknown
}

set classes {scan_link scan_port macro_input crossing functional input_port output_port unknown}
set count {}
set area {}
set slacks {}
set endpoints {}
foreach class $classes {
  dict set count $class 0
  dict set area $class 0.0
  dict set slacks $class {}
  dict set endpoints $class {}
}

set table [open $::env(REPORTS_DIR)/hold_classes_$stage.tsv w]
puts $table "buffer\tcell\tclass\tstartpoint\tendpoint\tstart_clock\tend_clock\tslack_ps"
set unknown {}
foreach inst $buffers {
  set output [get_pins [$inst getName]/Y]
  set paths [find_timing_paths -through $output -path_delay min -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    set class unknown
    set row [list [$inst getName] [[$inst getMaster] getName] unknown - - - - -]
  } else {
    set class [path_class $worst]
    set slack [get_property $worst slack]
    set end   [get_full_name [get_property $worst endpoint]]
    set row [list [$inst getName] [[$inst getMaster] getName] $class \
               [get_full_name [get_property $worst startpoint]] $end \
               [get_name [get_property $worst startpoint_clock]] \
               [get_name [get_property $worst endpoint_clock]] [format %.2f $slack]]
    dict lappend slacks $class $slack
    dict set endpoints $class $end 1
  }
  puts $table [join $row \t]
  if {$class eq "unknown"} {
    lappend unknown $row
  }
  set master [$inst getMaster]
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
close $table

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
proc median {values} {
  set sorted [lsort -real $values]
  set size [llength $sorted]
  if {!$size} {
    return ""
  }
  return [lindex $sorted [expr {$size / 2}]]
}

set total [llength $buffers]
puts "hold_classes: $stage, $parasitics, $total hold buffers in $cells cells, $flops flops, $spares spare cells left out"
puts [format "hold_classes: %-12s %8s %6s %10s %9s %11s %11s" class buffers share "area um2" endpoints "worst ps" "median ps"]
foreach class $classes {
  set values [dict get $slacks $class]
  set worst  [expr {[llength $values] ? [format %.1f [tcl::mathfunc::min {*}$values]] : "-"}]
  set middle [expr {[llength $values] ? [format %.1f [median $values]] : "-"}]
  puts [format "hold_classes: %-12s %8d %5.1f%% %10.2f %9d %11s %11s" $class [dict get $count $class] \
          [expr {100.0 * [dict get $count $class] / $total}] [dict get $area $class] \
          [dict size [dict get $endpoints $class]] $worst $middle]
}
puts "hold_classes: slack is that of the worst early path through each buffer, at any corner"

# The repairs may use the kit's delay cells, so the cells are counted by
# kind too.
set kinds {}
foreach inst $buffers {
  dict incr kinds [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}]
}
puts "hold_classes: cells [join [lmap kind [lsort [dict keys $kinds]] {format "%s %d" $kind [dict get $kinds $kind]}] {, }]"

if {[llength $unknown]} {
  foreach row [lrange $unknown 0 19] {
    puts "hold_classes: unknown [join $row { }]"
  }
  utl::error FLW 173 "[llength $unknown] of $total hold buffers lie on no path of a known class"
}

# With HOLD_LIMIT, the count is judged against it (revision 3.0: 1,250).
if {[info exists ::env(HOLD_LIMIT)] && $::env(HOLD_LIMIT) ne ""} {
  set limit $::env(HOLD_LIMIT)
  puts [format "%s  hold_buffers           %d hold buffers (limit %d)" [expr {$total <= $limit ? "PASS" : "FAIL"}] $total $limit]
  if {$total > $limit} {
    exit 1
  }
}
