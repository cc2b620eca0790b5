read_db $::env(IMAGE_ODB)

# VISIBLE LAYERS
# IMAGE_VIEW=routing draws the signal wires on M2 to M7 in place of the placement density.
set view [expr {[info exists ::env(IMAGE_VIEW)] ? $::env(IMAGE_VIEW) : "density"}]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
if {$view eq "routing"} {
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
} else {
  gui::set_display_controls "Layers/M1" visible true
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}

# WHOLE DIE
gui::fit
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
save_image -resolution $::env(IMAGE_RESOLUTION) -area $area $::env(IMAGE_PNG)
exit
