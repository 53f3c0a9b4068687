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
# The SDC's driving cells stand for the top's repeaters. write_timing_model folds a driver's delay into every
# arc, which the top then counts a second time, and a driving cell overrides set_input_transition, so the
# views are written with no driver at any input: the SDC's set_driving_cell calls are set aside while it is
# read. The clock port has none in an abstract session anyway.
set ::abstract_views 1
set ::clock_tree_built 1
set set_aside {}
rename ::set_driving_cell ::view_global_set_driving_cell
rename ::sta::set_driving_cell ::sta::view_set_driving_cell
proc ::sta::set_driving_cell {args} { lappend ::set_aside $args }
interp alias {} ::set_driving_cell {} ::sta::set_driving_cell
read_sdc $::env(VIEW_SDC)
rename ::sta::set_driving_cell {}
rename ::sta::view_set_driving_cell ::sta::set_driving_cell
interp alias {} ::set_driving_cell {}
rename ::view_global_set_driving_cell ::set_driving_cell
if {[llength $set_aside] == 0} { error "views: the SDC set no driving cell, so the view session reads another SDC" }
utl::report "views: [llength $set_aside] set_driving_cell calls of the SDC set aside"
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

# MODELS AT EACH CLOCK SLEW
# write_timing_model takes the clock port's slew from the session, so the clock-to-output arcs are written
# once for each clock slew and joined into tables below. The top's clk pins see 10 to 30 ps.
set clock_slews {5 30 80}
set clock_port [get_ports clk]
set models {}
foreach slew $clock_slews {
  set_input_transition $slew $clock_port
  set model $views/${design}_${suffix}_clock$slew.lib
  write_timing_model -library_name ${design}_$suffix -cell_name $design $model
  lappend models $model
}

# SETUP AND HOLD TABLES
# write_timing_model gives each data pin single setup and hold numbers, taken at the first clock slew, with
# an ideal data edge and without the OCV derates. Flat timing of run p28 found the top's paths into the
# tiles 15 ps worse in setup at SS and 9 ps worse in hold at FF than the top's timing on such views. The
# checks are measured again here with the SDC's derates, against an input delay of 0 and no uncertainty
# (the top adds its own), over a grid of clock and data slews, and written as tables that the top looks
# up at its own slews. Each value is the worst over the pin's endpoints.
set data_slews {5 30 80 160 320}
set period [get_property [get_clocks clk] period]
set data_inputs [all_inputs -no_clocks]
unset_input_delay $data_inputs
set_input_delay 0 -clock clk $data_inputs
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

proc worst_slack {port edge side} {
  set worst ""
  foreach path [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 100 \
                  -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

set checks [dict create]
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_port
  foreach data_slew $data_slews {
    set_input_transition $data_slew $data_inputs
    foreach port $data_inputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set hold [worst_slack $port $edge min]
        set setup [worst_slack $port $edge max]
        if {$hold eq "" || $setup eq ""} continue
        dict lappend checks $name,hold_rising,$edge [format %.3f [expr {-$hold}]]
        dict lappend checks $name,setup_rising,$edge [format %.3f [expr {$period - $setup}]]
      }
    }
  }
}
utl::report "views: setup and hold tables for [llength [dict keys $checks *,hold_rising,rise]] data pins"

# JOINED VIEW
# The models differ only in their numbers. Clock-to-output arcs become tables of clock slew and load, and
# the scalar checks become tables of clock and data slew. The clock tree paths stay as written at 5 ps.
set texts {}
foreach model $models {
  set file [open $model]
  lappend texts [split [read $file] "\n"]
  close $file
  file delete $model
}
set lines [lindex $texts 0]
foreach text [lrange $texts 1 end] {
  if {[llength $text] != [llength $lines]} { error "views: the models at different clock slews differ in length" }
}
set clock_index [join $clock_slews ", "]
set data_index [join $data_slews ", "]

set out {}
set pin ""
set timing_type ""
set group ""
set loads ""
set replaced 0
set joined 0
for {set number 0} {$number < [llength $lines]} {incr number} {
  set line [lindex $lines $number]
  set alike 1
  foreach text [lrange $texts 1 end] {
    if {[lindex $text $number] ne $line} { set alike 0 }
  }
  if {[regexp {^(\s*)lu_table_template\(template_1\)} $line -> indent]} {
    lappend out "${indent}lu_table_template(clock_and_load) \{"
    lappend out "${indent}  variable_1 : input_net_transition;"
    lappend out "${indent}  variable_2 : total_output_net_capacitance;"
    lappend out "${indent}  index_1(\"$clock_index\");"
    lappend out "${indent}  index_2(\"LOADS\");"
    lappend out "${indent}\}"
    lappend out "${indent}lu_table_template(clock_and_data) \{"
    lappend out "${indent}  variable_1 : related_pin_transition;"
    lappend out "${indent}  variable_2 : constrained_pin_transition;"
    lappend out "${indent}  index_1(\"$clock_index\");"
    lappend out "${indent}  index_2(\"$data_index\");"
    lappend out "${indent}\}"
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} { set timing_type "" }
  regexp {^\s*timing_type : (\w+);} $line -> timing_type
  if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent edge]} {
    set key $pin,$timing_type,$edge
    if {![dict exists $checks $key]} { error "views: no measured $timing_type check for $edge edges at $pin" }
    set values [dict get $checks $key]
    set rows {}
    for {set row 0} {$row < [llength $clock_slews]} {incr row} {
      set start [expr {$row * [llength $data_slews]}]
      lappend rows "\"[join [lrange $values $start [expr {$start + [llength $data_slews] - 1}]] {, }]\""
    }
    lappend out "${indent}${edge}_constraint(clock_and_data) \{"
    lappend out "${indent}  index_1(\"$clock_index\");"
    lappend out "${indent}  index_2(\"$data_index\");"
    lappend out "${indent}  values([join $rows {, }]);"
    # the scalar group's value line and closing brace
    incr number 2
    lappend out [lindex $lines $number]
    incr replaced
    continue
  }
  if {$timing_type eq "rising_edge" &&
      [regexp {^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition)\(template_1\) \{} $line -> indent group]} {
    set index_line [lindex $lines [expr {$number + 1}]]
    if {![regexp {index_1\("([^"]+)"\)} $index_line -> loads]} { error "views: no load index under $group at $pin" }
    set rows {}
    foreach text $texts {
      if {![regexp {values\("([^"]+)"\)} [lindex $text [expr {$number + 2}]] -> row]} {
        error "views: no values under $group at $pin"
      }
      lappend rows "\"$row\""
    }
    lappend out "${indent}${group}(clock_and_load) \{"
    lappend out "${indent}  index_1(\"$clock_index\");"
    lappend out "${indent}  index_2(\"$loads\");"
    lappend out "${indent}  values([join $rows {, }]);"
    incr number 3
    lappend out [lindex $lines $number]
    incr joined
    continue
  }
  if {!$alike && ![regexp {^\s*values\(} $line]} {
    error "views: the models at different clock slews differ outside a table: $line"
  }
  lappend out $line
}
if {$replaced == 0 || $joined == 0} { error "views: $replaced check tables and $joined arc tables written" }
if {$loads eq ""} { error "views: no load index found" }
set out [lmap line $out { string map [list LOADS $loads] $line }]
utl::report "views: $replaced check tables and $joined clock-to-output tables"

# INPUT SLEW LIMIT
# write_timing_model gives the input pins no max_transition, so the next level saw no limit there: on the
# top of run p21, 249 tile input pins read over 320 ps of slew at SS (up to 883.9 ps on scan_en of
# u_tile_1_0), each reaching a kit cell inside the tile whose own limit is 320 ps, and neither the flow's
# repairs nor sign-off at the top could see it. Each input pin of the view now carries the kit's limit,
# default_max_transition in every ASAP7 standard-cell Liberty. The stage stops if no input pin got it.
set input_slew_limit 320
set lines $out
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
