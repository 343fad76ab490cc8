foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

proc save_view {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Shape Types/Pins" visible true

  # cells are too small to draw at this width, so a placement shows their
  # density and a routed layout its wiring
  if {$::env(PICTURE_DENSITY)} {
    gui::set_heatmap Placement ShowLegend 1
    gui::set_display_controls "Heat Maps/Placement Density" visible true
  } else {
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Shape Types/*" visible true
  }

  # the cells of a change in a highlight colour, with the wiring hidden
  if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
    gui::set_display_controls "Nets/*" visible false
    select -type Inst -name $::env(PICTURE_HIGHLIGHT) -highlight 0
  }
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}

# the view is drawn in the window, which then closes
gui::show save_view false
