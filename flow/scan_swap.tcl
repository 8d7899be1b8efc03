# ==============================================================================
# scan_swap.tcl : replace every flip-flop by its SDFH scan twin
# ==============================================================================
# Run after the floorplan. Each DFFHQNxN becomes SDFHxN under the same name and
# with the same CLK, D and QN nets; SE joins scan_en and SI is left for the
# stitching after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^ICG} $name] || [regexp {^SDFH} $name]} {
    continue
  }
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(.+)$} $name -> drive flavor]} {
    lappend refused "[$inst getName] ($name)"
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  set origin    [$inst getOrigin]
  set status    [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan_flop setOrigin {*}$origin
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}

if {[llength $refused]} {
  utl::error FLW 101 "flops without a scan twin: [lrange $refused 0 9]"
}
puts "scan_swap: $swapped flops replaced by SDFH scan flops"
