source [file join [file dirname [info script]] geometry.tcl]

proc ::top::place {instance x y orientation} {
  place_macro -macro_name [$instance getName] -location [list $x $y] -orientation $orientation
  $instance setPlacementStatus FIRM
  set box [$instance getBBox]
  puts [format "macro %-44s %-20s %-2s at %8.3f %8.3f" [$instance getName] [[$instance getMaster] getName] \
    $orientation [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

set block [ord::get_db_block]
set placed 0

# TILES
# u_tile_<row>_<column>, all R0 with the port edge north
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] ne "pechora_tile"} continue
  if {![regexp {u_tile_(\d)_(\d)$} [$instance getName] -> row column]} {
    error "macros: tile [$instance getName] has no row and column in its name"
  }
  ::top::place $instance [::top::tile_x $column] [::top::tile_y $row] R0
  incr placed
}

# MEMORIES
# Pins are on the west edge in R0. West of the centre the memories are mirrored (MY) so that their pins face east.
set regfile_x_offset [expr {($::top::tile_width - $::top::regfile_width) / 2.0}]
set centre_gap 10.8

foreach instance [$block getInsts] {
  set name [string map {\\ {}} [$instance getName]]
  set master [[$instance getMaster] getName]
  if {$master ni {fakeregfile_128x64 fakeram_256x64}} continue

  if {[regexp {u_wgt_buffer\.g_lane\[(\d)\]} $name -> column]} {
    # weight buffer j above the middle of tile column j
    set x [expr {[::top::tile_x $column] + $regfile_x_offset}]
    set orientation [expr {$column < 2 ? "MY" : "R0"}]
  } elseif {[regexp {u_act_buffer\.g_lane\[(\d)\]} $name -> row]} {
    # activation buffers either side of the token scale bank, row 0 facing the bank's pins
    if {$row == 0} {
      set x [expr {$::top::centre_x - $::top::ram_width / 2.0 - $centre_gap - $::top::regfile_width}]
      set orientation MY
    } else {
      set x [expr {$::top::centre_x + $::top::ram_width / 2.0 + $centre_gap}]
      set orientation R0
    }
  } elseif {[regexp {u_scale_banks\.g_bank\[(\d)\]} $name -> bank]} {
    if {$bank == 0} {
      # token scales at the centre, facing activation buffer 0, whose feeder register writes them
      set x [expr {$::top::centre_x - $::top::ram_width / 2.0}]
      set orientation R0
    } else {
      # column scales of tile columns 2b-2 and 2b-1, written and read by their feeders, over the channel between them
      set channel_x [expr {[::top::tile_x [expr {2 * $bank - 1}]] - $::top::column_channel / 2.0}]
      set x [expr {$channel_x - $::top::ram_width / 2.0}]
      set orientation [expr {$bank == 1 ? "MY" : "R0"}]
    }
  } else {
    error "macros: no place for memory $name"
  }
  ::top::place $instance [::top::snap_up $x $::top::site_width] $::top::memory_y $orientation
  incr placed
}

set macros [llength [find_macros]]
if {$placed != $macros} { error "macros: placed $placed of $macros macros" }
