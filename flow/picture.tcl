# ============================================================================
# picture.tcl : small PNG of a floorplanned or placed level
# ============================================================================

# Runs in OpenROAD itself, which draws, on the level's DEF:
#   FLOW_DEF, FLOW_IMAGE, FLOW_IMAGE_WIDTH, and FLOW_EXTRA_LEF for a
#   hardened block's abstract
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
if {[info exists ::env(FLOW_EXTRA_LEF)]} {
  foreach lef $::env(FLOW_EXTRA_LEF) {
    read_lef $lef
  }
}
read_def $::env(FLOW_DEF)
set image_width [expr {[info exists ::env(FLOW_IMAGE_WIDTH)] ? $::env(FLOW_IMAGE_WIDTH) : 480}]

# Cells, macros, blockages and regions without wires or the grid. The
# display controls work only in the viewer, which is started hidden.
gui::show {
  gui::set_display_controls "*"                     visible false
  gui::set_display_controls "Layers/*"              visible true
  gui::set_display_controls "Instances/*"           visible true
  gui::set_display_controls "Shape Types/*"         visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Blockages/*"           visible true
  gui::set_display_controls "Misc/Regions"          visible true
  gui::set_display_controls "Misc/Detailed view"    visible true
  gui::fit
  save_image -width $image_width $::env(FLOW_IMAGE)
  gui::hide
} false
