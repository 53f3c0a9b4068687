# One session per corner: with both corners loaded, write_timing_model gives
# the fast view the slow clock to output and hides hold misses at the next level.
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set suffix [dict get {slow ss typical tt fast ff} $corner]
set libraries [dict get {slow SLOW_LIB_FILES typical TC_NLDM_LIB_FILES fast FAST_LIB_FILES} $corner]
set views $::env(VIEWS_DIR)
file mkdir $views

# LIBRARIES AND DATABASE
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env($libraries) {
  read_liberty $lib
}
if {[info exists ::env(VIEW_EXTRA_LIBS)]} {
  foreach lib $::env(VIEW_EXTRA_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(VIEW_SOURCE)

# CONSTRAINTS
# The clock port is read without its driving cell, which write_timing_model
# would fold into every arc.
set ::abstract_views 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# PARASITICS
# The kit has one set of extraction rules, so every corner reads the same
# wires. The SPEF is written first and read back, as the timer takes
# extracted parasitics only from a file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${design}_$suffix.spef
read_spef $views/${design}_$suffix.spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# VIEWS
write_timing_model -library_name ${design}_$suffix -cell_name $design \
  $views/${design}_$suffix.lib

# INPUT SLEW LIMIT
# write_timing_model gives the input pins no max_transition, so the next level saw no limit there: on the
# top of run p21, 249 tile input pins read over 320 ps of slew at SS (up to 883.9 ps on scan_en of
# u_tile_1_0), each reaching a kit cell inside the tile whose own limit is 320 ps, and neither the flow's
# repairs nor sign-off at the top could see it. Each input pin of the view now carries the kit's limit,
# default_max_transition in every ASAP7 standard-cell Liberty. The stage stops if no input pin got it.
set input_slew_limit 320
set file [open $views/${design}_$suffix.lib]
set lines [split [read $file] "\n"]
close $file
set out {}
set in_pin 0
set limited 0
foreach line $lines {
  lappend out $line
  if {[regexp {^\s*pin\(} $line]} { set in_pin 1 }
  if {$in_pin && [regexp {^(\s*)direction : input;} $line -> indent]} {
    lappend out "${indent}max_transition : $input_slew_limit;"
    incr limited
    set in_pin 0
  }
  if {[regexp {^\s*direction : } $line]} { set in_pin 0 }
}
if {$limited == 0} { error "views: no input pin found in ${design}_$suffix.lib for the slew limit" }
set file [open $views/${design}_$suffix.lib w]
puts -nonewline $file [join $out "\n"]
close $file
utl::report "views: max_transition $input_slew_limit ps on $limited input pins of ${design}_$suffix.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
