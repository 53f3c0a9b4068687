source [file join [file dirname [info script]] geometry.tcl]

# The core stops one row short of the south and north edges, so the outermost rails and the straps that land on
# them stay inside the die. The far row stands on the core's south edge, the outer tile columns on the die's.
set ::env(DIE_AREA) [list 0 0 $::top::die_width $::top::die_height]
set ::env(CORE_AREA) [list 0 $::top::row_height $::top::die_width [expr {$::top::die_height - $::top::row_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "floorplan: tile %.3f x %.3f um, column channel %.3f um, row channel %.3f um" \
  $::top::tile_width $::top::tile_height $::top::column_channel $::top::row_channel]
puts [format "floorplan: strip %.3f um high at y %.3f, die %.3f x %.3f um" \
  $::top::strip_height $::top::strip_y $::top::die_width $::top::die_height]
