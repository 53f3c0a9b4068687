read_db $::env(TOP_ODB)

# About 800 pixels across the die. Cells are far below a pixel there, so they show as a density map.
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / 800.0}]

gui::show "
  gui::fit
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Misc/Instances/Names} visible true
  gui::set_display_controls {Misc/Instances/Pins} visible false
  gui::set_display_controls {Layers/M5} visible true
  gui::set_display_controls {Shape Types/*} visible true
  gui::set_display_controls {Misc/Scale bar} visible true
  gui::set_display_controls {Heat Maps/Placement Density} visible true
  save_image -resolution $resolution $::env(TOP_IMAGE)
" false
