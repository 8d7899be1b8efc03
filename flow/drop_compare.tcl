# ==============================================================================
# drop_compare.tcl : static drop of a final layout under chosen assumptions
# ==============================================================================

# Settings from the make target
set platform $::env(PLATFORM_DIR)
set results  $::env(DROP_RESULTS)
set out      $::env(DROP_OUT)
set corner   [expr {[info exists ::env(DROP_CORNER)]   ? $::env(DROP_CORNER)   : "slow"}]
set activity [expr {[info exists ::env(DROP_ACTIVITY)] ? $::env(DROP_ACTIVITY) : "default"}]
set sources  [expr {[info exists ::env(DROP_SOURCES)]  ? $::env(DROP_SOURCES)  : "bumps"}]
set res      [expr {[info exists ::env(DROP_RES)]      ? $::env(DROP_RES)      : "flow"}]
set macro_mw [expr {[info exists ::env(DROP_MACRO_MW)] ? $::env(DROP_MACRO_MW) : 0.0}]
set stage    [expr {[info exists ::env(DROP_STAGE)]    ? $::env(DROP_STAGE)    : "6_final"}]
file mkdir $out

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# Every corner is loaded, as in the flow's final report, because the power of
# the slow corner reads about 3 % lower in a session that holds it alone.
define_corners slow typical fast
foreach {name tag} {slow SS typical TT fast FF} {
  foreach vt {LVT SLVT} {
    foreach lib [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                   OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                   SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
      read_liberty -corner $name $platform/lib/NLDM/asap7sc7p5t_$lib
    }
  }
  read_liberty -corner $name $platform/lib/NLDM/fakeram_256x64.lib
}
set volts [dict get {slow 0.63 typical 0.70} $corner]

# ------------------------------------------------------------------------------
# Layout and parasitics
# ------------------------------------------------------------------------------
# A stage before routing has no parasitics of its own, so its wires are
# estimated from the placement. Its power and drop then compare trials with
# each other, not with a routed layout.
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
               fakeram_256x64.lef} {
  read_lef $platform/lef/$lef
}
read_def  $results/$stage.def
read_sdc  $results/[expr {[file exists $results/$stage.sdc] ? $stage : "6_final"}].sdc
if {[file exists $results/$stage.spef]} {
  read_spef $results/$stage.spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "drop: wires of $stage estimated from the placement"
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------
# The sign-off activity file holds transitions per second and the duty of each
# pin and port. Only its table is read, since its own setter is not a command
# of every tool, and each rate is given per period of core_clk, the shortest
# clock, which set_power_activity counts in.
if {$activity ne "default"} {
  namespace eval ::drop {}
  set file [open $activity]
  while {[gets $file line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} { eval [string map {::so:: ::drop::} $line] }
  }
  close $file
  set period [expr {[get_property [get_clocks core_clk] period] * [sta::unit_scale time]}]
  puts "drop: core_clk period [format %.3f [expr {$period * 1e9}]] ns"
  set count 0
  foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::drop::activity($name)]} {
      lassign $::drop::activity($name) density duty
      set_power_activity -pins $pin -activity [expr {$density * $period}] -duty $duty
      incr count
    }
  }
  foreach port [get_ports *] {
    set name [string map {\\ {} / .} [get_full_name $port]]
    if {[info exists ::drop::activity($name)]} {
      lassign $::drop::activity($name) density duty
      set_power_activity -input_ports $port -activity [expr {$density * $period}] -duty $duty
      incr count
    }
  }
  puts "drop: activity of $count pins and ports from $activity"
}

# ------------------------------------------------------------------------------
# Power, with the macro addition
# ------------------------------------------------------------------------------
set total [lindex [sta::design_power [sta::find_scene $corner]] 3]
set macros 0.0
set added 0.0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] ne "fakeram_256x64"} continue
  set power [expr {[lindex [sta::instance_power $inst [sta::find_scene $corner]] 3] + $macro_mw * 1e-3}]
  # OpenROAD's solver moves the worst drop onto a macro pin once a macro's
  # power is set, even to its own value (1.20 to 1.44 % on the layout of run r09), so the
  # power is set only where something is added.
  if {$macro_mw != 0} {
    set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $inst] getName] -power $power -corner $corner
  }
  set macros [expr {$macros + $power}]
  set added [expr {$added + $macro_mw * 1e-3}]
}
set total [expr {$total + $added}]
puts [format "drop: power %.2f mW, macros %.2f mW, corner %s at %.2f V" \
        [expr {$total * 1e3}] [expr {$macros * 1e3}] $corner $volts]

# ------------------------------------------------------------------------------
# Layer resistance
# ------------------------------------------------------------------------------
# The platform's wire values give M1 to M7 their sheet resistance, and none to
# M8 and M9. The flow's final report sets those two from the extraction rules,
# and the sign-off view takes M7's for both.
source $platform/setRC.tcl
if {$res eq "flow"} {
  source $::env(DCU_ROOT)/flow/final_report.tcl
} else {
  set sheet [[$tech findLayer M7] getResistance]
  foreach layer {M8 M9} { [$tech findLayer $layer] setResistance $sheet }
}
foreach layer {M5 M6 M7 M8 M9} { puts -nonewline "$layer [format %.3f [[$tech findLayer $layer] getResistance]] " }
puts "ohm/sq"

# ------------------------------------------------------------------------------
# Drop of each rail
# ------------------------------------------------------------------------------
# A net with block pins is fed at those pins whichever source model is asked
# for, so bumps and pins read the same on this block.
set source_type [dict get {bumps BUMPS pins FULL} $sources]
foreach {net supply} [list VDD $volts VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $supply -corner $corner
  analyze_power_grid -net $net -corner $corner -source_type $source_type -voltage_file $out/$net.voltage.csv

  set file [open $out/$net.voltage.csv]
  gets $file
  set worst_drop -1.0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    set drop [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
    if {$drop > $worst_drop} { set worst_drop $drop; set worst [list $inst $x $y] }
  }
  close $file
  puts [format "drop: %s %.2f %% (%.2f mV) at %s (%s, %s), sources %s, resistance %s, macros +%s mW" \
          $net [expr {100.0 * $worst_drop / $volts}] [expr {1e3 * $worst_drop}] {*}$worst $sources $res $macro_mw]
}
