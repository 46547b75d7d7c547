foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# the picture needs the viewer's display controls, which exist only inside gui::show
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -width 640 $::env(LAYOUT_IMAGE)
}
gui::show $view false
