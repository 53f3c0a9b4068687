namespace eval ::top {}

# Min and max insertion delay of the tile's clk pin in ps, from the clock tree paths in a Liberty view.
proc ::top::insertion_delay {liberty} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set scale [expr {[regexp {time_unit\s*:\s*"1ns"} $text] ? 1000.0 : 1.0}]

  # the clk pin's group, found by counting braces
  set start [regexp -inline -indices {pin\s*\(\s*"?clk"?\s*\)\s*\{} $text]
  if {$start eq ""} { error "cts: no clk pin in $liberty" }
  set index [lindex $start 0 1]
  set depth 1
  while {$depth > 0 && [incr index] < [string length $text]} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" { incr depth -1 }
    }
  }
  set clk_pin [string range $text [lindex $start 0 1] $index]

  # each timing group of the pin, and the cell_rise value of the clock tree paths
  set delays {}
  foreach group [lrange [split [string map {"timing" "\x01"} $clk_pin] "\x01"] 1 end] {
    if {![regexp {_type\s*:\s*(min|max)_clock_tree_path} $group -> kind]} continue
    if {![regexp {cell_rise[^\{]*\{\s*values\s*\(\s*"([-0-9.eE]+)} $group -> value]} {
      error "cts: no cell_rise for the ${kind}_clock_tree_path of clk in $liberty"
    }
    dict set delays $kind [expr {$value * $scale}]
  }
  if {![dict exists $delays min] || ![dict exists $delays max]} {
    error "cts: clk in $liberty has no min and max clock tree path"
  }
  return $delays
}
