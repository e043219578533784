# Display settings for the layout pictures

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false

# Routed layout
# Signal wires on M2 to M7 and the supply straps on M8 and M9 are drawn over
# the cells, without fill.
if {[info exists ::env(PICTURE_ROUTED)]} {
  gui::set_display_controls "Nets/*" visible true
  foreach layer {M2 M3 M4 M5 M6 M7 M8 M9} {
    gui::set_display_controls "Layers/$layer" visible true
  }
}

# Spare islands
# The spare cells are highlighted, so the islands show as small bright patches.
select -type Inst -name spare_* -highlight 0

save_image -width 1000 $::env(PICTURE_PNG)
