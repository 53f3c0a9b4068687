set top pechora_mme
set block pechora_tile
set top_out build/signoff/pechora_mme
set block_out build/signoff/pechora_tile
set sdc_file constraints/pechora_mme.sdc
set corner SS
foreach {name variable} {FLAT_TOP top FLAT_BLOCK block FLAT_TOP_OUT top_out FLAT_BLOCK_OUT block_out
                         FLAT_SDC sdc_file FLAT_CORNER corner} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
set work build/checks/flat_timing/$corner

# INPUTS
if {$corner ni {SS FF}} {
  puts "flat_timing: FAIL unknown corner $corner (SS or FF)"
  exit 1
}
# Each level's netlist and parasitics as the sign-off run of that level wrote them.
set files [list $top_out/layout/final.v $block_out/layout/final.v \
                $top_out/parasitics/$corner.spef $block_out/parasitics/$corner.spef $sdc_file]
foreach file $files {
  if {![file readable $file]} {
    puts "flat_timing: FAIL $corner cannot read $file"
    exit 1
  }
}

# LIBERTY
source [file dirname [info script]]/kit_views.tcl
read_kit_liberty $corner $work

# DESIGN
# The block's Liberty view is not read, so each instance links to the block's own netlist.
read_verilog $block_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design $top

# PARASITICS
read_spef [readable_spef $top_out/parasitics/$corner.spef $work]
set instances [get_cells -hierarchical -filter "ref_name == $block"]
if {[llength $instances] == 0} {
  puts "flat_timing: FAIL $corner no instance of $block under $top"
  exit 1
}
set block_spef [readable_spef $block_out/parasitics/$corner.spef $work]
foreach instance $instances {
  read_spef -path [get_full_name $instance] $block_spef
}

# CONSTRAINTS
# The port budgets count from the built tree's mean clock arrival, as in sign-off.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# SCOPE
# The port budgets count from the register nearest the mean clock arrival over the layout's registers. In
# the flat session that mean takes in the tiles' flops as well, which put the reference 99 ps later than in
# the top's own sign-off (runs p18e and p20), where the tiles are views and only the top's registers count.
# Every port register stands in the top's strip, so the top's sign-off times each port path whole, against
# the right reference. Here the judged paths are those between registers and memories, across the tile
# boundary and inside each copy; paths from input ports or to output ports are reported and not judged.
set memories [get_cells -quiet -hierarchical -filter "ref_name =~ fake*"]
# The memories' clock pins by their views' names: clk on the RAMs, rclk and wclk on the register files.
set memory_clocks {}
foreach memory $memories {
  set clocks [get_pins -quiet -of_objects $memory -filter "name =~ *clk"]
  if {[llength $clocks] == 0} {
    puts "flat_timing: FAIL $corner no clock pin on the memory [get_full_name $memory]"
    exit 1
  }
  lappend memory_clocks {*}$clocks
}
set starts [concat [all_registers -clock_pins] $memory_clocks]
if {[llength $starts] == 0} {
  puts "flat_timing: FAIL $corner no register clock pin"
  exit 1
}
set outputs [dict create]
foreach port [all_outputs] { dict set outputs [get_full_name $port] 1 }
# The worst path from a register or memory to an endpoint that is no output port, and that path's slack.
proc flat_worst_internal {side starts outputs} {
  foreach path [find_timing_paths -from $starts -path_delay $side -group_path_count 5000 \
                  -endpoint_path_count 1 -sort_by_slack] {
    set end [get_property $path endpoint]
    if {[dict exists $outputs [get_full_name $end]]} continue
    return $path
  }
  return ""
}

# REPORT
set judged {}
foreach side {max min} {
  set path [flat_worst_internal $side $starts $outputs]
  if {$path eq ""} {
    puts "flat_timing: FAIL $corner no $side path between registers"
    exit 1
  }
  # A path object lives only until the next search: its slack and ends are taken before the report.
  dict set judged $side [get_property $path slack]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  report_checks -from $start -to $end -path_delay $side -format full_clock_expanded -digits 1
}
puts "flat_timing: port paths, not judged here (reference register differs from sign-off's):"
report_checks -path_delay max -from [all_inputs] -digits 1 -format end
report_checks -path_delay max -to [all_outputs] -digits 1 -format end
# A driver whose output reaches no load (the clock tree's dummy loads) has no parasitics and needs none.
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $report -> listed]} {
  puts "flat_timing: FAIL $corner could not read the parasitic annotation report"
  exit 1
}
set unannotated 0
set loadless 0
set reading 0
foreach line [split $report "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} { set reading 1; continue }
  if {[regexp {^Found \d+ partially} $line]} break
  if {!$reading || [string trim $line] eq ""} continue
  set pin [get_pins -quiet [string trim $line]]
  if {$pin eq ""} {
    puts "flat_timing: FAIL $corner cannot find the unannotated driver '[string trim $line]'"
    exit 1
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    incr loadless
  } else {
    incr unannotated
    if {$unannotated <= 20} { puts "flat_timing: no parasitics on [get_full_name $pin]" }
  }
}
if {$loadless + $unannotated != $listed} {
  puts "flat_timing: FAIL $corner read [expr {$loadless + $unannotated}] of $listed unannotated drivers"
  exit 1
}
puts "flat_timing: $loadless drivers without loads, $unannotated with loads but without parasitics"
set setup [dict get $judged max]
set hold [dict get $judged min]
set port_setup [worst_slack -max]
set port_hold [worst_slack -min]
puts "flat_timing: all paths, port paths included: setup [format %.1f $port_setup] ps, hold [format %.1f $port_hold] ps"
puts "FIGURE flat_${corner}_instances_of_$block [llength $instances]"
puts "FIGURE flat_${corner}_setup_slack_ps [format %.1f $setup]"
puts "FIGURE flat_${corner}_hold_slack_ps [format %.1f $hold]"
puts "FIGURE flat_${corner}_unannotated_drivers $unannotated"
if {abs($setup) > 1e20 || abs($hold) > 1e20} {
  puts "flat_timing: FAIL $corner no constrained path"
  exit 1
}
if {$unannotated > 0} {
  puts "flat_timing: FAIL $corner $unannotated drivers without parasitics"
  exit 1
}
if {$setup < 0 || $hold < 0} {
  puts "flat_timing: FAIL $corner setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
  exit 1
}
puts "flat_timing: PASS $corner setup [format %.1f $setup] ps, hold [format %.1f $hold] ps over $top and [llength $instances] copies of $block"
