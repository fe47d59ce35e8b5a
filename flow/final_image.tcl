foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_STAGE_DEF)

# Drawn at 0.04 um a pixel, since coarser views leave the cells out, and
# scaled down afterwards. Supplies and physical cells are hidden.
proc layout_view { } {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  if { [info exists ::env(FLOW_IMAGE_CELLS_ONLY)] } {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/*" visible false
  }
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.04 $::env(FLOW_IMAGE)
}
gui::show layout_view false
