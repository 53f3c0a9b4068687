# SLEW SWAP ON THE ROUTED DATABASE
# Run p20's sign-off read 7 pins over the 320 ps slew limit at SS after the ECO's whole reroute, up to
# 333.3 ps at place4165/Y: BUFx2 and BUFx3 repeaters in the strip between the tile rows, each driving a pair
# of tile inputs up to 250 um away in the row. The ECO (eco.tcl) had brought them under the limit by its
# estimate; the rerouted wire took the last 1 to 4%. Their setup slack is 200 to 450 ps.
#
# Here each such driver, of the RVT flavour, takes the LVT master of the same name. The two flavours share
# one layout but for the threshold-voltage marker layer: size, pins and obstructions are the same (checked
# below; the stage stops where they are not), so no wire or placement changes and the database stays
# routed. On p20's database and its sign-off parasitics, the swap took the 7 pins from 320.9-333.3 ps to
# 257.1-265.2 ps, and left setup at +11.46 ps and hold at +6.54 ps. Every R-flavour buffer or inverter over
# swap_slew at either loaded corner is swapped, which leaves 55 ps under the limit for the 7 and takes in
# the next 20 pins between 290 and 320 ps (run p21: 27 drivers, 290.1-333.3 ps to 232.0-265.2 ps). The
# first try compared the marker layers too and stopped on BUFx3, as it should on masters that differ.
#
# SWAP_STEP extract: parasitics of the ECO's routed database, in a session of its own, since extraction
# rewrites the wires of the database that it reads. SWAP_STEP swap: the swap, on the database read again.
source $::env(SCRIPTS_DIR)/load.tcl

if {$::env(SWAP_STEP) eq "extract"} {
  read_db $::env(SWAP_SOURCE)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  file mkdir $::env(SWAP_DIR)
  write_spef $::env(SWAP_DIR)/swap.spef
  exit
}

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SWAP_SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_sdc $::env(SWAP_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SWAP_DIR)/swap.spef
}

set swap_slew 290.0
utl::report "slew swap: before"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# Two masters share a layout when size, site, every pin's shapes and the obstructions are equal, the
# threshold-voltage marker shapes (RVTN and LVTN, RVTP and LVTP) aside, whose layer alone differs.
proc slew_swap_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
                          [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    set layer_name [expr {$layer eq "NULL" ? "-" : [regsub {^(S?L|R)VT([NP])$} [$layer getName] {VT\2}]}]
    lappend shapes [list OBS $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [list [$master getWidth] [$master getHeight] [[$master getSite] getName] [lsort $shapes]]
}

set swaps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(BUF|INV)\w*_ASAP7_75t_R$} $name]} continue
  set pin [get_pins -quiet [$inst getName]/Y]
  if {$pin eq ""} { error "slew swap: no timing pin [$inst getName]/Y" }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $swap_slew} continue
  set lvt_name [regsub {_R$} $name _L]
  set lvt [$db findMaster $lvt_name]
  if {$lvt eq "NULL"} { error "slew swap: no master $lvt_name" }
  if {[slew_swap_shapes $master] ne [slew_swap_shapes $lvt]} {
    error "slew swap: $name and $lvt_name differ in layout"
  }
  lappend swaps [list [$inst getName] $name $lvt_name $slew]
}
foreach swap $swaps {
  lassign $swap inst_name name lvt_name slew
  replace_cell $inst_name $lvt_name
  utl::report [format "slew swap: %s %s -> %s, slew %.1f -> %.1f ps" $inst_name $name $lvt_name $slew \
                 [get_property [get_pins $inst_name/Y] slew_max]]
}
utl::report "slew swap: [llength $swaps] drivers swapped"

utl::report "slew swap: after"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
write_db $::env(SWAP_OUT)
