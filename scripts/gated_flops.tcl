set minimum_pct 92.0                  ;# the specification's gated-flop share

# INPUT
# CHECK_FILE is a database (.odb) or a netlist (.v). A netlist also needs CHECK_TOP, and CHECK_LEFS for
# any macro it instantiates.
set platform $::env(FLOW_HOME)/platforms/asap7
set design_file [expr {[info exists ::env(CHECK_FILE)] ? $::env(CHECK_FILE) : ""}]
if {![file readable $design_file]} {
  puts "gated_flops: FAIL cannot read '$design_file' (CHECK_FILE)"
  exit 1
}
suppress_message ORD 2011
if {[file extension $design_file] eq ".odb"} {
  read_db $design_file
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
  }
  if {[info exists ::env(CHECK_LEFS)]} {
    foreach lef $::env(CHECK_LEFS) {
      read_lef $lef
    }
  }
  read_verilog $design_file
  link_design $::env(CHECK_TOP)
}
set block [ord::get_db_block]

# CLOCK SOURCE OF EACH FLOP
# Walks back from a clock pin through buffers and inverters. Returns the master of the first other
# driver, or PORT, or NONE for an undriven net.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return NONE
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [expr {[llength [$net getBTerms]] > 0 ? "PORT" : "NONE"}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return $master
    }
    set iterm [$inst findITerm A]
  }
  return LOOP
}

set flops 0
set gated 0
set latches 0
set ungated_sources [dict create]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    continue
  }
  set name [$master getName]
  if {[string match ICG* $name]} {
    continue
  }
  if {[regexp {^(DHL|DLL)} $name]} {
    incr latches
    continue
  }
  if {![regexp {^(DFF|SDF|ASYNC_DFF)} $name]} {
    lappend unknown $name
    continue
  }
  incr flops
  set source [clock_source $clock_pin]
  if {[string match ICG*_ASAP7* $source]} {
    incr gated
  } else {
    dict incr ungated_sources $source
  }
}

# REPORT
if {[llength $unknown] > 0} {
  puts "gated_flops: FAIL clocked cells of unknown kind: [lsort -unique $unknown]"
  exit 1
}
if {$flops == 0} {
  puts "gated_flops: FAIL no flops found in $design_file"
  exit 1
}
dict for {source count} $ungated_sources {
  puts "gated_flops: $count flops clocked from $source"
}
set share [expr {100.0 * $gated / $flops}]
puts "FIGURE flops $flops"
puts "FIGURE gated_flops $gated"
puts "FIGURE latches $latches"
puts "FIGURE gated_flop_pct [format %.2f $share]"
if {$share < $minimum_pct} {
  puts "gated_flops: FAIL [format %.2f $share]% of $flops flops behind a clock gate, below $minimum_pct%"
  exit 1
}
puts "gated_flops: PASS [format %.2f $share]% of $flops flops behind a clock gate (at least $minimum_pct%)"
