# SETUP ECO
# Paths that miss setup at SS after routing are closed by moving their cells to SLVT of the same size. The
# footprint and pins are the same, so the placement and the wires stay as they are, and only the GDS is
# written again. Sign-off's functional mode is timed, with scan_en held low.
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

write_db $::env(ECO_DIR)/6_1_fill.odb
