# Instances and nets made in the database need the estimate again before the repair (EST-0104); the
# extracted parasitics are then read once more over it. Reading them leaves a net that the extraction does
# not hold without wire, and a changed net with the wire of its old pins, so the changed clock nets are
# then estimated one by one, with M5's wire as in the clock tree stage. In run p18e the ECO's second leaf
# buffer on the drain's branch (clknet_3_0_0_u_drain.data_clk) made the branch's other leaf buffer 9.0 ps
# later and its own input 23.5 ps later once routed; by this estimate 9.4 and 30.0 ps, by the platform's
# clock wire 16.1 and 59.4 ps, and by the extraction of the old wire 0.
proc eco_reestimate {net_names} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_DIR)/eco.spef
  }
  set_wire_rc -clock -layer M5
  foreach name [lsort -unique $net_names] {
    if {[[ord::get_db_block] findNet $name] eq "NULL"} continue
    set net [get_nets -quiet $name]
    if {$net eq ""} { error "eco: no timing net for $name" }
    est::estimate_parasitic_net $net
  }
  sta::delays_invalid
}

# Port registers: those that a data path from an input port reaches, or from which one starts to an output
# port.
proc eco_port_clock_pins {} {
  set pins {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 5000 \
                  -endpoint_path_count 1] {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$cell eq "" || ![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} continue
    lappend pins [get_full_name $cell]/CLK
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 5000 \
                  -endpoint_path_count 20 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if {[catch {get_cells -of_objects $start} cell] || $cell eq ""} continue
    if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} continue
    lappend pins [get_full_name $cell]/CLK
  }
  return [lsort -unique $pins]
}
proc eco_arrivals {pins} {
  set arrivals [dict create]
  foreach name $pins { dict set arrivals $name [get_property [get_pins $name] arrival_max_rise] }
  return $arrivals
}
proc eco_offsets {arrivals} {
  set sum 0.0
  foreach value [dict values $arrivals] { set sum [expr {$sum + $value}] }
  set mean [expr {$sum / [dict size $arrivals]}]
  return [dict map {name value} $arrivals { expr {$value - $mean} }]
}
proc eco_spread {offsets} {
  set values [lsort -real [dict values $offsets]]
  return [format "%+.1f / %+.1f ps" [lindex $values end] [lindex $values 0]]
}

# Nets keep their extracted parasitics. Only the nets that the repairs change are estimated, by placement,
# with the wire resistance and capacitance raised by est_scale each (their product by 1.56), so that a new
# net is judged no better than the routed ones turned out, whose slew came 30 to 50% over the estimate.
proc eco_signal_rc {} {
  set est_scale 1.25
  set_wire_rc -signal -resistance [expr {$est_scale * 3.23151E-02}] -capacitance [expr {$est_scale * 1.73323E-01}]
}
