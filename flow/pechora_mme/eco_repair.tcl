# REPAIR SESSION OF THE ECO
# Reads the database and the state that the clock step of eco.tcl wrote, and the SDC only after the
# parasitics and the estimate of the changed clock nets, so that the port budgets count from the clock tree
# as the ECO left it.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DIR)/eco_clocks.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] eco_procs.tcl]
source $::env(ECO_DIR)/eco_state.tcl

eco_signal_rc
eco_reestimate $extra_touched
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set port_pins [eco_port_clock_pins]
if {[llength $port_pins] == 0} { error "eco: found no port registers" }
utl::report "eco: before the repair"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
utl::report "eco: port registers, offsets [eco_spread [eco_offsets [eco_arrivals $port_pins]]] at SS"

# SLEW MARGIN
# The reroute also moves nets that nothing here changes: in run p24 the repeater net of
# u_tile_1_3/op_act[16] read 246.0 ps at the first route's extraction and 351.1 ps once rerouted (238.5 ps in
# run p23), 43% more, and the slew swap took it only to 324.3 ps. Here repair_design works to 30% under the
# limit (224 ps) in place of the flow's 20%, so that such a net keeps its margin through the reroute.
set ::env(SLEW_MARGIN) 30
repair_design_helper

# TILE AND MEMORY MARGINS
# The tile views carry setup and hold tables over clock and data slew, measured with the tile's OCV derates
# and without a driver at the pins (views.tcl). On the routed top of run p28, timing on such views read
# within 3.1 ps of flat timing: setup +1.8 against -1.3 ps at SS into u_tile_0_0/op_act[28], under 170 ps
# of slew, and hold -2.2 against -1.8 ps at FF into u_tile_0_0/op_wgt[41]. The tiles' clk pins get
# tile_setup_extra and tile_hold_extra more uncertainty through both repairs to cover that. Up to run p28
# the views had single numbers without the derates, taken behind a BUFx2, and these margins were 40 and
# 12 ps.
# Sign-off of p23 read +0.2 ps of hold at scale bank 2's address and write-enable pins, where this repair
# had left 10 ps by the estimate, so the memories' clock pins get memory_hold_extra.
# The SDC's uncertainties come back after the repairs.
set tile_hold_extra 5.0
set tile_setup_extra 10.0
set memory_hold_extra 10.0
set sdc_file [open $::env(ECO_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
if {![regexp {set_clock_uncertainty\s+-hold\s+([0-9.]+)} $sdc_text -> sdc_hold_uncertainty]} {
  error "eco: no hold uncertainty in $::env(ECO_SDC)"
}
if {![regexp {set_clock_uncertainty\s+-setup\s+([0-9.]+)} $sdc_text -> sdc_setup_uncertainty]} {
  error "eco: no setup uncertainty in $::env(ECO_SDC)"
}
set tile_clock_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == pechora_tile" *] \
                       -filter "name == clk"]
set memory_clock_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fake*" *] \
                         -filter "name =~ *clk"]
if {[llength $tile_clock_pins] != 8 || [llength $memory_clock_pins] == 0} {
  error "eco: found [llength $tile_clock_pins] tile clk pins and [llength $memory_clock_pins] memory clock pins"
}
set_clock_uncertainty -setup [expr {$sdc_setup_uncertainty + $tile_setup_extra}] $tile_clock_pins
utl::report [format "eco: setup uncertainty %.1f ps at %d tile clk pins" \
               [expr {$sdc_setup_uncertainty + $tile_setup_extra}] [llength $tile_clock_pins]]
report_worst_slack -max -digits 1

# TIMING
# Sign-off of p18 read -4.2 ps of setup at SS on one endpoint and -13.6 ps of hold at FF on eight memory data
# pins, where the flow's global-route estimate had left both above their margins. The routed paths are
# repaired here by their extracted delays, setup to 5 ps over zero and hold to 10 ps: the flow's 20 ps hold
# margin would rework the many paths that the routed wire moved a little inside it, and at 5 ps (run p18e)
# one endpoint repaired to +5.4 ps by the estimate read -0.8 ps once its nets were routed. Pin swaps are left
# out, since they change a net's pins without changing any instance, which is how the changed nets are found
# below. In run p19 the setup repair removed three buffers and left u_drain.res_data[123]/D at 358 ps of slew
# against 320 ps by the estimate, after repair_design had cleared every slew: buffers are now kept, and
# repair_design runs once more after the timing repairs, as route_repair.tcl does at global routing.
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_buffer_removal -verbose

set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty + $tile_hold_extra}] $tile_clock_pins
set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty + $memory_hold_extra}] $memory_clock_pins
utl::report [format "eco: hold uncertainty %.1f ps at %d tile clk pins, %.1f ps at %d memory clock pins" \
               [expr {$sdc_hold_uncertainty + $tile_hold_extra}] [llength $tile_clock_pins] \
               [expr {$sdc_hold_uncertainty + $memory_hold_extra}] [llength $memory_clock_pins]]
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin 10 -skip_pin_swap -verbose
unset_clock_uncertainty -setup $tile_clock_pins
unset_clock_uncertainty -hold $tile_clock_pins
unset_clock_uncertainty -hold $memory_clock_pins
repair_design_helper

# Changed: new instances, instances of another master, and removed ones. Their nets are routed again.
set changed {}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} continue
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend touched [$net getName] }
  }
}
set touched [concat $touched $extra_touched]
set removed 0
dict for {name state} $before {
  if {[$block findInst $name] ne "NULL"} continue
  incr removed
  set touched [concat $touched [lindex $state 1]]
}
set touched [lsort -unique $touched]
utl::report "eco: [llength $changed] instances new or resized, $removed removed, [llength $touched] nets to route again"
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

utl::report "eco: after the repair, changed nets by estimate"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
utl::report "eco: port registers, offsets [eco_spread [eco_offsets [eco_arrivals $port_pins]]] at SS"

# ROUTING
# Every signal and clock wire is removed, and global and detailed routing run whole, as in the route stage.
# Routing only the changed nets among kept wires (run p18e) took as long, 76 minutes, and in run p19 the
# detailed router stopped four times, 16 minutes in, with DRT-1231 on the scan-enable pin of
# u_feeder.g_act[0].act_q[17], a flop whose cell, place, neighbours and nets the ECO had left as they
# were: with the wires of the nets around the changed cells removed as well, with the changed cells padded
# by two sites, and with the fillers placed after routing. The repairs above were judged on the extracted
# wire; the new wire follows the same global routing and stays close to it. Incremental global routing,
# started before the repair, stopped inside repair_timing (GRT-0703).
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_report_file $::env(ECO_DIR)/eco_congestion.rpt
source $::env(PRE_DETAIL_ROUTE_TCL)
detailed_route -output_drc $::env(ECO_DIR)/eco_drc.rpt -verbose 1

# Fillers go in after detailed routing, as in the flow's own order.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)
