namespace eval ::top {}

proc ::top::snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc ::top::master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "geometry: no master $name in the database" }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# MASTERS
lassign [::top::master_size pechora_tile] ::top::tile_width ::top::tile_height
lassign [::top::master_size fakeregfile_128x64] ::top::regfile_width ::top::regfile_height
lassign [::top::master_size fakeram_256x64] ::top::ram_width ::top::ram_height
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set ::top::row_height [ord::dbu_to_microns [$site getHeight]]
set ::top::site_width [ord::dbu_to_microns [$site getWidth]]

# Tile origins sit on the M5 track pitch, so the tile pins stay on the top's tracks. No rows run under or
# between the tiles, so they need no site grid, and a finer grid keeps slivers of rows out of the column
# channels. Memory origins sit on whole rows and M4 tracks (2.16 um), which puts their M4 pins on track.
set ::top::x_grid 0.048
set ::top::y_grid 2.16

# TILE ARRAY
# The row channel holds the drop of the far row's buses from M7 to the tile pins and their repeaters, so it
# gets most of the 10 um allowed. No signal crosses the column channels and power comes over the tiles on M7 to
# M9, so they are only as wide as the rows' keep-out on both sides and hold no rows.
set ::top::column_channel_target 2.16
set ::top::row_channel_target 9.72
set ::top::column_pitch [::top::snap_up [expr {$::top::tile_width + $::top::column_channel_target}] $::top::x_grid]
set ::top::column_channel [expr {$::top::column_pitch - $::top::tile_width}]
set ::top::far_row_y $::top::row_height
set ::top::near_row_y [::top::snap_up [expr {$::top::far_row_y + $::top::tile_height + $::top::row_channel_target}] \
  $::top::row_height]
set ::top::row_channel [expr {$::top::near_row_y - $::top::far_row_y - $::top::tile_height}]
set ::top::array_width [expr {3 * $::top::column_pitch + $::top::tile_width}]
set ::top::array_height [expr {$::top::near_row_y + $::top::tile_height}]

# tile (r, j): tile row 0 is the near row under the strip
proc ::top::tile_x {column} { return [expr {$column * $::top::column_pitch}] }
proc ::top::tile_y {row} { return [expr {$row == 0 ? $::top::near_row_y : $::top::far_row_y}] }

# STRIP
# The scale banks are the tallest memories and set the strip's height, with a band above and below them for
# the port registers and the feeder registers.
set ::top::memory_height [expr {max($::top::regfile_height, $::top::ram_height)}]
set ::top::strip_band 2.16
set ::top::strip_y [::top::snap_up $::top::array_height $::top::row_height]
set ::top::memory_y [::top::snap_up [expr {$::top::strip_y + $::top::strip_band}] $::top::y_grid]
set ::top::die_height [::top::snap_up [expr {$::top::memory_y + $::top::memory_height + $::top::strip_band}] $::top::row_height]
set ::top::strip_height [expr {$::top::die_height - $::top::strip_y}]

# DIE
set ::top::die_width [::top::snap_up $::top::array_width $::top::x_grid]
set ::top::centre_x [expr {$::top::array_width / 2.0}]
