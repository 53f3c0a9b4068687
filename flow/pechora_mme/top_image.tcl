read_db $::env(TOP_ODB)

# About 800 pixels across the die. Cells are far below a pixel there, so they show as a density map. With
# TOP_IMAGE_ROUTED set, the signal layers M2 to M7 show instead of the density map.
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / 800.0}]
set layers {M5}
set density true
if {[info exists ::env(TOP_IMAGE_ROUTED)] && $::env(TOP_IMAGE_ROUTED) eq "1"} {
  set layers {M2 M3 M4 M5 M6 M7}
  set density false
}
set layer_controls "gui::set_display_controls {Nets/*} visible true\n"
foreach layer $layers {
  append layer_controls "gui::set_display_controls {Layers/$layer} visible true\n"
}

gui::show "
  gui::fit
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Misc/Instances/Names} visible true
  gui::set_display_controls {Misc/Instances/Pins} visible false
  $layer_controls
  gui::set_display_controls {Shape Types/*} visible true
  gui::set_display_controls {Misc/Scale bar} visible true
  gui::set_display_controls {Heat Maps/Placement Density} visible $density
  save_image -resolution $resolution $::env(TOP_IMAGE)
" false
