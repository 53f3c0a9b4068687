# TRIM
# Run p29, the first top built on the tile views with setup and hold tables, left two misses at sign-off on
# the routed database: hold -0.9 ps at FF from scan_in[5] to u_tile_0_2/scan_in[1], and 60.7 ps of clock
# slew at TT (limit 60 ps) at u_drain.res_data[120]$_SDFF_PN0_/CLK, the far end of a drain leaf net whose
# driver reads 10.2 ps. This stage mends such misses on the routed database and routes only the nets that
# it changes, as the slew split does.
#
# Hold: the stages after the clock tree read the SDC that the flow wrote, in which the port budgets count
# from the register that was nearest the mean clock arrival when it was written
# (u_scale_banks.write_group_q[4] in p29). The ECO then moves the port registers' clocks, and sign-off
# counts from another register (u_drain.g_lane[4].value_q[26] at FF in p29), so the flow read that path
# over 4 ps better than sign-off. Here the project's SDC is read after the extracted parasitics, so that
# the reference is chosen on the routed clock tree, and the hold repair works to trim_hold_margin.
#
# Clock slew: TT is no corner of the flow, so TRIM_STEP clocks lists the flops over trim_clock_slew in a
# session of its own at TT. Each such leaf gets a second buffer beside those flops, fed from the net that
# feeds the leaf's driver, as in the ECO's clock-leaf step.
#
# TRIM_STEP extract runs in a session of its own, because extraction rewrites the wires of the database
# that it reads. With nothing to change, the stage writes the database it read.
source $::env(SCRIPTS_DIR)/load.tcl
set trim_clock_slew 58.0
set trim_hold_margin 4.0

if {$::env(TRIM_STEP) eq "extract"} {
  read_db $::env(TRIM_SOURCE)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  file mkdir $::env(TRIM_DIR)
  write_spef $::env(TRIM_DIR)/trim.spef
  exit
}

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set ::clock_tree_built 1

if {$::env(TRIM_STEP) eq "clocks"} {
  foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(TRIM_TYPICAL_LIBS)] {
    read_liberty $lib
  }
  read_db $::env(TRIM_SOURCE)
  read_spef $::env(TRIM_DIR)/trim.spef
  read_sdc $::env(TRIM_SDC)
  set_propagated_clock [all_clocks]
  set file [open $::env(TRIM_DIR)/clock_pins.txt w]
  set over 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} { error "trim: no database pin for [get_full_name $pin]" }
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq ""} { error "trim: no slew at [get_full_name $pin]" }
    if {$slew <= $trim_clock_slew} continue
    puts $file [get_full_name $pin]
    utl::report [format "trim: %s clock slew %.1f ps at TT" [get_full_name $pin] $slew]
    incr over
  }
  close $file
  utl::report "trim: $over flops over $trim_clock_slew ps of clock slew at TT"
  exit
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRIM_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(TRIM_DIR)/trim.spef
}
read_sdc $::env(TRIM_SDC)
set_propagated_clock [all_clocks]
utl::report "trim: before"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# HOLD
repair_timing -hold -hold_margin $trim_hold_margin -skip_pin_swap -verbose

# CLOCK LEAVES
set clock_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
if {$clock_buffer_master eq "NULL"} { error "trim: no master BUFx12f_ASAP7_75t_L" }
set file [open $::env(TRIM_DIR)/clock_pins.txt]
set clock_pins [split [string trim [read $file]] "\n"]
close $file
set leaves [dict create]
foreach name $clock_pins {
  if {$name eq ""} continue
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  dict lappend leaves [[$iterm getNet] getName] $iterm
}
set touched {}
set count 0
dict for {net_name iterms} $leaves {
  set net [$block findNet $net_name]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  set driver_input [expr {$driver eq "NULL" ? "NULL" : [[$driver getInst] findITerm A]}]
  if {$driver_input eq "NULL" || [$driver_input getNet] eq "NULL"} {
    error "trim: clock leaf $net_name is not driven by a buffer"
  }
  set parent [$driver_input getNet]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set name trim_clkbuf_$count
  incr count
  set buffer [odb::dbInst_create $block $clock_buffer_master $name]
  set leaf [odb::dbNet_create $block ${name}_net]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $leaf
  }
  $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  lappend touched $net $parent
  utl::report "trim: $name from [$parent getName] takes [llength $iterms] flops off $net_name"
}

# CHANGED
# New instances and instances of another master; their nets are routed again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend touched $net }
  }
}
utl::report "trim: [llength $changed] instances new or resized, [llength [lsort -unique $touched]] nets to route again"
if {[llength $changed] == 0} {
  write_db $::env(TRIM_OUT)
  exit
}

# The changed cells are legalised with every other cell locked; the fillers make room first and fill again
# after.
remove_fillers
global_connect
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[lsearch -exact $changed $inst] >= 0} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $changed {
  lassign [$inst getLocation] x y
  utl::report [format "trim: %s %s at (%.1f, %.1f)" [$inst getName] [[$inst getMaster] getName] \
                 [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The changed nets by estimate
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(TRIM_DIR)/trim.spef
}
utl::report "trim: after, changed nets by estimate"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# ROUTING
# Global routing gives guides to every net; the detailed router keeps the routed wires and routes the
# changed nets, the only ones without a wire.
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_report_file $::env(TRIM_DIR)/trim_congestion.rpt
source $::env(PRE_DETAIL_ROUTE_TCL)
detailed_route -output_drc $::env(TRIM_DIR)/trim_drc.rpt -verbose 1
set report [open $::env(TRIM_DIR)/trim_drc.rpt]
set drc [read $report]
close $report
if {[regexp -nocase {violation type} $drc]} {
  error "trim: detailed routing left violations ($::env(TRIM_DIR)/trim_drc.rpt)"
}
write_db $::env(TRIM_OUT)
