# ROUTED ECO
# Paths that miss setup at SS after routing are closed by moving their cells to SLVT of the same size. The
# footprint and pins are the same, so the placement and the wires stay as they are. Sign-off's functional
# mode is timed, with scan_en held low. Nets that break the slew limit on their extracted wires are then
# buffered and routed again (SLEW REPAIR).
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]

# PARASITICS
# Extraction rewrites the database's wires and dropped the router's M2 patches from the written database, so
# it runs in a session of its own (ECO_STEP extract) that writes only the SPEF.
if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  file mkdir $::env(ECO_DIR)
  write_spef $::env(ECO_DIR)/eco_ss.spef
  exit
}

set ::env(PECHORA_SCAN_EN_FREE) 0
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_DIR)/eco_ss.spef

# VT SWAPS
# The target leaves a little margin over zero for the sign-off tool's own extraction.
set margin 3.0
set swapped 0
utl::report "eco: before the swaps"
report_worst_slack -max -digits 1
for {set round 0} {$round < 10} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
  if {[llength $ends] == 0} break
  set changed 0
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set pin_name [get_full_name $pin]
      set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
      if {$inst eq "NULL"} continue
      set master_name [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master_name -> stem vt]} continue
      set faster [$db findMaster ${stem}SL]
      if {$faster eq "NULL"} continue
      $inst swapMaster $faster
      utl::report "eco: [$inst getName] $master_name -> ${stem}SL"
      incr swapped
      incr changed
    }
  }
  if {$changed == 0} break
}
utl::report "eco: $swapped cells moved to SLVT"
report_worst_slack -max -digits 1
report_tns -digits 1

# SLEW REPAIR
# A net whose extracted wires break the slew limit has its loads split into groups of at most 24 by position,
# and each group gets a buffer at its centre. repair_design cannot do it here: it estimates wires from the
# placement, and the net of run t12 that breaks the limit (72 scan-enable pins routed on M2 and M3) looks
# short to it. Only the new buffers move in legalisation. The nets whose pins changed lose their wires and are
# routed again, global then detailed, with the rest of the routing in place.
# scan_en is free here, as its tree is judged in shift mode too.
unset_case_analysis [get_ports scan_en]
set slew_buffer BUFx6f_ASAP7_75t_L
set over [dict create]
# Sign-off judges FF too, where these wire-bound slews come out a little higher than at SS: nets within 10% of
# the kit's 320 ps limit at SS count as over.
set_max_transition 288 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set violators 0
foreach line [split $report "\n"] {
  if {![string match "*(VIOLATED)*" $line]} continue
  set pin [get_pins -quiet [lindex $line 0]]
  if {$pin eq ""} { error "eco: cannot read the slew report line '$line'" }
  incr violators
  dict set over [get_full_name [get_nets -of_objects $pin]] 1
}
if {$violators != [sta::max_slew_violation_count]} {
  error "eco: read $violators slew violations from the report, the timer counts [sta::max_slew_violation_count]"
}
utl::report "eco: $violators pins over their slew limit on [dict size $over] nets"
if {$violators > 0} {
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  global_route -start_incremental
  set touched [dict create]
  set added 0
  dict for {net_name -} $over {
    set net [$block findNet $net_name]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list [$iterm getName /] $x $y]
    }
    set groups [expr {([llength $loads] + 23) / 24}]
    set loads [lsort -integer -index 1 $loads]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    dict set touched $net_name 1
    for {set g 0} {$g < $groups} {incr g} {
      set group [lrange $loads [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
      set sx 0; set sy 0; set names {}
      foreach load $group {
        lassign $load name x y
        lappend names $name
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set cx [expr {$sx / [llength $group] / double([$block getDbUnitsPerMicron])}]
      set cy [expr {$sy / [llength $group] / double([$block getDbUnitsPerMicron])}]
      set buffer eco_slew_[incr added]
      insert_buffer -buffer_cell $slew_buffer -net $net_name -load_pins $names \
        -location [list $cx $cy] -buffer_name $buffer -net_name ${buffer}_net
      utl::report "eco: $buffer drives [llength $names] loads of $net_name at [format "%.2f %.2f" $cx $cy]"
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
      }
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  dict for {name -} $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  utl::report "eco: $added buffers added, [dict size $touched] nets routed again"
  global_route -end_incremental
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_thread_count $::env(NUM_CORES)
  detailed_route -output_drc $::env(ECO_DIR)/eco_route_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

write_db $::env(ECO_DIR)/6_1_fill.odb
