# ==============================================================================
# eco_picture.tcl : ECO layout with taken spares and rewired nets
# ==============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set die_left   [expr {[$die xMin] / $dbu}]
set die_bottom [expr {[$die yMin] / $dbu}]
set die_right  [expr {[$die xMax] / $dbu}]
set die_top    [expr {[$die yMax] / $dbu}]

# ------------------------------------------------------------------------------
# Frame
# ------------------------------------------------------------------------------
set width        $::env(WIDTH)
set side_margin  20
set top_margin   20
set legend_rows  2
set legend_pitch 20
set text_size    11

set scale [expr {($die_right - $die_left) / double($width - 2 * $side_margin)}]
proc microns {pixels} {
  return [expr {$pixels * $::scale}]
}

set frame_left   [expr {$die_left - [microns $side_margin]}]
set frame_right  [expr {$die_right + [microns $side_margin]}]
set frame_top    [expr {$die_top + [microns $top_margin]}]
set legend_top   [expr {$die_bottom - [microns 10]}]
set frame_bottom [expr {$legend_top - [microns [expr {$legend_rows * $legend_pitch + 8}]]}]

# ------------------------------------------------------------------------------
# Change
# ------------------------------------------------------------------------------
# Taken spares from the patch record, rewired nets from the stage's net plan
set taken {}
set handle [open $::env(TAKEN)]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string match "instance*" $line]} continue
  lappend taken [lindex [split $line "\t"] 0]
}
close $handle

set rewired {}
set handle [open $::env(NETS)]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line]} continue
  lappend rewired [lindex [split $line "\t"] 1]
}
close $handle
set rewired [lsort -unique $rewired]

if {![llength $taken] || ![llength $rewired]} {
  utl::error FLW 290 "eco_picture: no taken spare or no rewired net"
}

# Viewer highlight groups 4 (red) and 1 (yellow), repeated for the legend
set spare_group 4
set spare_color "#ff0000"
set net_group   1
set net_color   "#ffff00"

proc draw {} {
  global taken rewired spare_group spare_color net_group net_color text_size width
  global die_left die_right die_top die_bottom frame_left frame_right frame_top frame_bottom
  global legend_top legend_pitch

  # A taken spare is a few sites wide, so a marker stands on each.
  foreach name $taken {
    gui::highlight_inst $name $spare_group
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    add_label -position [list $x $y] -anchor "center" -color $spare_color -size 9 "\u25cb"
  }
  foreach name $rewired {
    gui::highlight_net $name $net_group
  }

  # Only the rewired nets are drawn in metal, over the cells in grey.
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Misc/Regions" visible false
  gui::set_display_controls "Misc/Scale bar" visible false

  set entries [list $spare_color "[llength $taken] spare cells taken" \
                    $net_color "[llength $rewired] nets touched, new wiring on M1 to M4" \
                    "" [format "die %.1f x %.1f um" [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}]]]
  set x [expr {$frame_left + [microns 16]}]
  set index 0
  foreach {color text} $entries {
    set y [expr {$legend_top - [microns [expr {($index % 2 + 0.5) * $legend_pitch}]]}]
    set column [expr {$x + ($index / 2) * ($frame_right - $frame_left) / 2.0}]
    if {$color ne ""} {
      add_label -position [list $column $y] -anchor "left center" -color $color -size [expr {$text_size + 3}] "\u25a0"
    }
    add_label -position [list [expr {$column + [microns 20]}] $y] -anchor "left center" -color white -size $text_size $text
    incr index
  }

  save_image -area [list $frame_left $frame_bottom $frame_right $frame_top] -width $width $::env(IMAGE)
}

gui::show draw false
