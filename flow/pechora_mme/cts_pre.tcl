# CLOCK WIRES
# The platform's clock wire estimate is far above M5's resistance, where the tree is routed, and overbuilds it.
set_wire_rc -clock -layer M5

# MEMORY CLOCK PINS
# The tree builder would put the memories on the tiles' macro tree and clock them well ahead of the strip's
# registers. Their clock pins leave the net here and hang on the register tree after it is built (cts_post.tcl).
set detached 0
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] getName] ni {fakeregfile_128x64 fakeram_256x64}} continue
  foreach iterm [$instance getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    $iterm disconnect
    incr detached
  }
}
puts "cts: $detached memory clock pins taken off the clock net"

# TILE INSERTION DELAY
# The tree builder reads each tile's insertion delay from its Liberty (clock tree paths) and reaches the tile's
# clk pin that much earlier than the registers. The figures at both corners are printed for the record.
source [file join [file dirname [info script]] tile_insertion.tcl]

foreach liberty $::env(TOP_TILE_LIBS) {
  set delays [::top::insertion_delay $liberty]
  puts [format "cts: tile insertion delay %s to %s ps in %s" [dict get $delays min] [dict get $delays max] [file tail $liberty]]
}
