# PROMOTION UNIT
# The promotion pipe (normalize, round, FP32 add and the accumulator array)
# is held in a region at the centre of the north edge, under the result pins.
# The handoff select stays free, so its first level settles by the row
# slices' handoff registers and fans in towards the region. The region is an
# inclusive one: other cells, and the buffers that repair adds to the pipe's
# nets, may still use its free space.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set members {}
set member_area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^(u_convert|u_fp_add|u_accumulator)[/.]} [$inst getName]]} {
    lappend members $inst
    set master [$inst getMaster]
    set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
if {[llength $members] == 0} {
  utl::error FLW 921 "guides: no promotion unit cells found"
}

# A 2:1 box at 60% density for the members alone.
set density 0.60
set region_width [expr {sqrt(2.0 * $member_area / $density)}]
set region_height [expr {$region_width / 2.0}]
set region_width [expr {int(ceil($region_width / $site_width)) * $site_width}]
set region_height [expr {int(ceil($region_height / $row_height)) * $row_height}]

set centre_sites [expr {([$core xMin] + [$core xMax]) / 2 / $site_width}]
set x_min [expr {(int($centre_sites) - int($region_width / $site_width / 2)) * $site_width}]
set x_max [expr {$x_min + $region_width}]
set y_max [$core yMax]
set y_min [expr {$y_max - $region_height}]

set region [odb::dbRegion_create $block promotion]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x_min $y_min $x_max $y_max
set group [odb::dbGroup_create $region promotion]
foreach inst $members {
  $group addInst $inst
}

set dbu [$block getDbUnitsPerMicron]
utl::report [format "guides: %d promotion cells (%.0f um2) in (%.2f %.2f) to (%.2f %.2f) um" \
  [llength $members] [expr {$member_area / $dbu / $dbu}] \
  [expr {double($x_min) / $dbu}] [expr {double($y_min) / $dbu}] \
  [expr {double($x_max) / $dbu}] [expr {double($y_max) / $dbu}]]
