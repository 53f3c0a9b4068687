set tile_master pechora_tile
set tile_count 8
set channel_count 10                  ;# three in each tile row, one under each tile column
set maximum_channel 10.0              ;# um, the specification's channel between tiles

# The tile's own utilization is held by check_floorplan.tcl, so this script covers the top.

# INPUT
set design_file [expr {[info exists ::env(CHECK_FILE)] ? $::env(CHECK_FILE) : ""}]
if {![file readable $design_file]} {
  puts "utilization: FAIL cannot read '$design_file' (CHECK_FILE)"
  exit 1
}
read_db $design_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# UTILIZATION
# Standard cells and taps over the core less the macros' share of it, without fill and decap.
set cell_area 0.0
set macro_area 0.0
set tiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    puts "utilization: FAIL [$inst getName] is not placed"
    exit 1
  }
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width > 0 && $height > 0} {
      set macro_area [expr {$macro_area + double($width) * $height}]
    }
    if {[$master getName] eq $tile_master} {
      lappend tiles $inst
    }
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set free_area [expr {double([$core dx]) * [$core dy] - $macro_area}]
if {$free_area <= 0 || $cell_area == 0} {
  puts "utilization: FAIL no standard cells or no free core area in $design_file"
  exit 1
}
set utilization [expr {100.0 * $cell_area / $free_area}]
puts "FIGURE core_free_area_um2 [format %.1f [expr {$free_area / $dbu / $dbu}]]"
puts "FIGURE utilization_pct [format %.2f $utilization]"

# CHANNELS
# A channel is the gap from a tile to its nearest neighbour on the right, or above, among tiles that
# share part of its other span.
if {[llength $tiles] != $tile_count} {
  puts "utilization: FAIL [llength $tiles] instances of $tile_master, expected $tile_count"
  exit 1
}
set widest 0.0
set failures 0
set channels 0
foreach tile $tiles {
  set box [$tile getBBox]
  foreach axis {x y} {
    set nearest ""
    foreach other $tiles {
      set other_box [$other getBBox]
      if {$axis eq "x"} {
        set overlap [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
        set gap [expr {[$other_box xMin] - [$box xMax]}]
        set ahead [expr {[$other_box xMin] > [$box xMin]}]
      } else {
        set overlap [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
        set gap [expr {[$other_box yMin] - [$box yMax]}]
        set ahead [expr {[$other_box yMin] > [$box yMin]}]
      }
      if {$other eq $tile || $overlap <= 0 || !$ahead} {
        continue
      }
      if {$nearest eq "" || $gap < $nearest_gap} {
        set nearest $other
        set nearest_gap $gap
      }
    }
    if {$nearest eq ""} {
      continue
    }
    incr channels
    set channel [expr {double($nearest_gap) / $dbu}]
    set widest [expr {max($widest, $channel)}]
    set verdict ok
    if {$channel > $maximum_channel || $channel < 0} {
      set verdict "out of range"
      incr failures
    }
    puts "utilization: channel in $axis [$tile getName] to [$nearest getName] [format %.3f $channel] um $verdict"
  }
}
puts "FIGURE channel_max_um [format %.3f $widest]"
if {$channels != $channel_count} {
  puts "utilization: FAIL $channels channels between tiles, expected $channel_count"
  exit 1
}
if {$failures > 0} {
  puts "utilization: FAIL $failures channels wider than $maximum_channel um or overlapping, widest [format %.3f $widest] um"
  exit 1
}
puts "utilization: PASS widest channel [format %.3f $widest] um (at most $maximum_channel um), utilization [format %.2f $utilization]%"
