source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set pin_layer M5
set pin_size {0.024 0.192}

# PIN ORDER
# Every port is listed exactly once in pin_order.txt.
set segments {}
set listed {}
set table [open [file join [file dirname [info script]] pin_order.txt]]
while {[gets $table line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set anchor [lindex $line 0]
  set ports {}
  foreach item [lrange $line 1 end] {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend ports "$bus\[$bit\]" }
    } else {
      lappend ports $item
    }
  }
  foreach port $ports {
    if {[$block findBTerm $port] eq "NULL"} { error "pins: $port in pin_order.txt is not a port" }
    if {[dict exists $listed $port]} { error "pins: $port is listed twice" }
    dict set listed $port $anchor
  }
  dict set segments $anchor $ports
}
close $table
foreach bterm [$block getBTerms] {
  if {![dict exists $listed [$bterm getName]]} { error "pins: port [$bterm getName] is missing from pin_order.txt" }
}

# M5 TRACKS
set grid [$block findTrackGrid [$tech findLayer $pin_layer]]
lassign [$grid getGridPatternX 0] track_origin track_count track_step

proc ::top::on_track {x origin step} {
  set dbu [ord::microns_to_dbu $x]
  return [ord::dbu_to_microns [expr {$origin + round(double($dbu - $origin) / $step) * $step}]]
}

# SPANS
# The centre segment is packed at 8 tracks a pin around the die centre. Each column segment spreads evenly over
# its tile column, short of the centre segment and 2 um in from the column's edges.
set centre_pitch 0.384
set centre_count [llength [dict get $segments centre]]
set centre_left [expr {$::top::centre_x - $centre_pitch * ($centre_count - 1) / 2.0}]
set centre_right [expr {$::top::centre_x + $centre_pitch * ($centre_count - 1) / 2.0}]
set edge 2.0
set spans [dict create centre [list $centre_left $centre_right]]
foreach column {0 1 2 3} {
  set left [expr {[::top::tile_x $column] + $edge}]
  set right [expr {[::top::tile_x $column] + $::top::tile_width - $edge}]
  if {$column == 1} { set right [expr {min($right, $centre_left - $edge)}] }
  if {$column == 2} { set left [expr {max($left, $centre_right + $edge)}] }
  dict set spans column_$column [list $left $right]
}

# PLACEMENT
set die_top $::top::die_height
dict for {anchor ports} $segments {
  lassign [dict get $spans $anchor] left right
  set count [llength $ports]
  set pitch [expr {$count > 1 ? ($right - $left) / ($count - 1) : 0.0}]
  if {$count > 1 && $pitch < 0.096} { error "pins: segment $anchor has $count pins in [expr {$right - $left}] um" }
  set index 0
  foreach port $ports {
    set x [::top::on_track [expr {$left + $index * $pitch}] $track_origin $track_step]
    place_pin -pin_name $port -layer $pin_layer -location [list $x $die_top] -pin_size $pin_size -force_to_die_boundary
    incr index
  }
  puts [format "pins: %-9s %3d pins from x %8.3f to %8.3f, pitch %.3f um" $anchor $count $left $right $pitch]
}
