# ==============================================================================
# readme_picture.tcl : generates doc/layout.png from the final layout
# ==============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF)

# Display controls exist only once the window does, so the image is drawn
# from inside gui::show.
proc draw {} {
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -width $::env(WIDTH) $::env(IMAGE)
}
gui::show draw false
