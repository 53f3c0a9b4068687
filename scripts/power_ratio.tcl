set idle_limit_pct 15.0               ;# the specification's idle power, of full load
set partial_limit_pct 45.0            ;# the specification's 2-of-8-row pass, of full load
set minimum_annotated_pct 95.0

# INPUTS
# Set by scripts/power_ratio: the netlists, the top's SDC (empty for the stand-in top), the parasitics
# (empty for none) and the folder that holds one SAIF file for each testbench run.
set work $::env(POWER_WORK)
set netlists $::env(POWER_NETLISTS)
set sdc_file $::env(POWER_SDC)
set top_spef $::env(POWER_TOP_SPEF)
set block_spef $::env(POWER_BLOCK_SPEF)
set runs {idle partial workload}
foreach run $runs {
  if {![file readable $work/$run.saif]} {
    puts "power_ratio: FAIL cannot read $work/$run.saif"
    exit 1
  }
}

# DESIGN AT SS
source [file dirname [info script]]/kit_views.tcl
read_kit_liberty SS $work
foreach netlist $netlists {
  read_verilog $netlist
}
link_design pechora_mme
if {$sdc_file ne ""} {
  set ::SIGNOFF_MODE func
  source $sdc_file
  set_propagated_clock [all_clocks]
} else {
  create_clock -name clk -period 909 [get_ports clk]
}
if {$top_spef ne ""} {
  read_spef [readable_spef $top_spef $work]
  set block_copy [readable_spef $block_spef $work]
  foreach instance [get_cells -hierarchical -filter "ref_name == pechora_tile"] {
    read_spef -path [get_full_name $instance] $block_copy
  }
}

# ACTIVITY
# The SAIF file is walked here instead of read with read_saif, whose names cannot hold the slashes that a
# flat netlist puts in cell names (u_input/...). Each INSTANCE is looked up among the children of the one
# above it, and each net of a cell instance that names one of its pins sets that pin's activity.
proc read_activity {saif_file scope} {
  set handle [open $saif_file]
  set stack {}                        ;# per open INSTANCE or NET: the instance, OUTSIDE or NET
  set seconds_per_unit 0
  set duration 0
  set line_number 0
  set annotated 0
  while {[gets $handle line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {[regexp {^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)$} $line -> name high toggles]} {
      set owner [lindex $stack end-1]
      if {$owner ni {OUTSIDE SCOPE} && [$owner is_leaf]} {
        set pin [$owner find_pin [string map {\\ {}} $name]]
        if {$pin ne "NULL" && [get_property $pin direction] ni {power ground internal}} {
          sta::set_power_pin_activity $pin [expr {$toggles / ($duration * $seconds_per_unit)}] [expr {double($high) / $duration}]
          incr annotated
        }
      }
    } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
      set name [string map {\\ {}} $name]
      set level [llength $stack]
      set parent [lindex $stack end]
      if {$level < [llength $scope]} {
        set found [expr {$name eq [lindex $scope $level] && $parent ne "OUTSIDE"}]
        set child [expr {!$found ? "OUTSIDE" : $level == [llength $scope] - 1 ? [sta::top_instance] : "SCOPE"}]
      } elseif {$parent eq "OUTSIDE" || [$parent is_leaf]} {
        set child OUTSIDE
      } else {
        if {![info exists children($parent)]} {
          set children($parent) [dict create]
          set iterator [$parent child_iterator]
          while {[$iterator has_next]} {
            set instance [$iterator next]
            dict set children($parent) [get_name $instance] $instance
          }
          $iterator finish
        }
        set child [expr {[dict exists $children($parent) $name] ? [dict get $children($parent) $name] : "OUTSIDE"}]
      }
      lappend stack $child
    } elseif {$line eq "(NET"} {
      lappend stack NET
    } elseif {$line eq ")"} {
      set stack [lrange $stack 0 end-1]
    } elseif {[regexp {^\(TIMESCALE (\d+)(fs|ps|ns|us)\)$} $line -> count unit]} {
      set seconds_per_unit [expr {$count * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $unit]}]
    } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
    } elseif {![regexp {^(//.*|\(SAIFILE|\(SAIFVERSION .*|\(DIRECTION .*|\(PROGRAM_NAME .*|\(DIVIDER .*|)$} $line]} {
      close $handle
      error "$saif_file line $line_number not understood: $line"
    }
  }
  close $handle
  return $annotated
}

# SIGNAL PINS
# Supply pins and internal pins (the flops' IQN) take no activity, so they are left out of the count.
set signal_pins 0
foreach instance [sta::network_leaf_instances] {
  set cell [get_name [$instance cell]]
  if {![info exists cell_pins($cell)]} {
    set cell_pins($cell) 0
    set iterator [$instance pin_iterator]
    while {[$iterator has_next]} {
      if {[get_property [$iterator next] direction] ni {power ground internal}} {
        incr cell_pins($cell)
      }
    }
    $iterator finish
  }
  incr signal_pins $cell_pins($cell)
}

# POWER OF EACH RUN
# Standard-cell power is the total less the memories (Macro) and pads.
foreach run $runs {
  set annotated [read_activity $work/$run.saif {power_trace bench dut}]
  set annotated_pct [expr {100.0 * $annotated / $signal_pins}]
  puts "FIGURE power_${run}_annotated_pct [format %.2f $annotated_pct]"
  if {$annotated_pct < $minimum_annotated_pct} {
    puts "power_ratio: FAIL $run gives activity to [format %.2f $annotated_pct]% of pins, below $minimum_annotated_pct%"
    exit 1
  }
  with_output_to_variable report { report_power -digits 6 }
  puts $report
  set numbers {}
  foreach group {Macro Pad Total} {
    if {![regexp "\n$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> value] || ![string is double -strict $value]} {
      puts "power_ratio: FAIL no $group line in the power report of $run"
      exit 1
    }
    dict set numbers $group $value
  }
  set cell_power [expr {[dict get $numbers Total] - [dict get $numbers Macro] - [dict get $numbers Pad]}]
  dict set power $run $cell_power
  puts "FIGURE power_${run}_mw [format %.3f [expr {$cell_power * 1e3}]]"
}

# RATIOS
set full [dict get $power workload]
if {$full <= 0} {
  puts "power_ratio: FAIL full-load standard-cell power is [format %.3g $full] W"
  exit 1
}
set idle_pct [expr {100.0 * [dict get $power idle] / $full}]
set partial_pct [expr {100.0 * [dict get $power partial] / $full}]
puts "FIGURE power_idle_pct [format %.2f $idle_pct]"
puts "FIGURE power_partial_pct [format %.2f $partial_pct]"
set figures "idle [format %.2f $idle_pct]% (at most $idle_limit_pct%), partial [format %.2f $partial_pct]% (at most $partial_limit_pct%) of full load"
if {$idle_pct > $idle_limit_pct || $partial_pct > $partial_limit_pct} {
  puts "power_ratio: FAIL $figures"
  exit 1
}
puts "power_ratio: PASS $figures"
