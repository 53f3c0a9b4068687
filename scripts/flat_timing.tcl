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

# REPORT
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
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
set setup [worst_slack -max]
set hold [worst_slack -min]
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
