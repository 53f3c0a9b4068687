set maximum_pct 28.0                  ;# the specification's SLVT share, for the die's leakage budget

# INPUT
set design_file [expr {[info exists ::env(CHECK_FILE)] ? $::env(CHECK_FILE) : ""}]
if {![file readable $design_file]} {
  puts "slvt_share: FAIL cannot read '$design_file' (CHECK_FILE)"
  exit 1
}
read_db $design_file
set block [ord::get_db_block]

# CELLS BY FLAVOR
# Fill, decap and tap cells are left out. They carry a flavor suffix too but draw no switching current,
# and their number follows the free area, not the logic.
set flavors [dict create R 0 L 0 SL 0 SRAM 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavor]} {
    lappend unknown $name
    continue
  }
  dict incr flavors $flavor
}

# REPORT
if {[llength $unknown] > 0} {
  puts "slvt_share: FAIL cells of no known flavor: [lsort -unique $unknown]"
  exit 1
}
set cells [tcl::mathop::+ {*}[dict values $flavors]]
if {$cells == 0} {
  puts "slvt_share: FAIL no standard cells in $design_file"
  exit 1
}
dict for {flavor count} $flavors {
  puts "FIGURE cells_[string tolower $flavor] $count"
}
set share [expr {100.0 * [dict get $flavors SL] / $cells}]
puts "FIGURE cells $cells"
puts "FIGURE slvt_pct [format %.2f $share]"
if {$share > $maximum_pct} {
  puts "slvt_share: FAIL [format %.2f $share]% of $cells cells are SLVT, above $maximum_pct%"
  exit 1
}
puts "slvt_share: PASS [format %.2f $share]% of $cells cells are SLVT (at most $maximum_pct%)"
