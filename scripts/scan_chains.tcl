# INPUT
# CHECK_NETLISTS holds the top's netlist and those of its hardened blocks, which link flat under the top.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram_256x64.lef
suppress_message ORD 2011
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)
set block [ord::get_db_block]

# CHAINS
# Each chain is walked back from its scan_out bit: through buffers and inverters to a scan flop's QN, from
# that flop's SI onwards, until a scan_in bit. Inversions count the flops (QN) and the inverters.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set broken 0
set starts {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> out_bit]} {
    continue
  }
  set net [$bterm getNet]
  set flops 0
  set inversions 0
  set start ""
  set fault ""
  while {$fault eq "" && $start eq ""} {
    if {$net eq "NULL"} {
      set fault "an unconnected pin"
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set port ""
      foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} {
          set port [$term getName]
        }
      }
      if {[regexp {^scan_in\[(\d+)\]$} $port -> start]} {
        break
      }
      set fault "net [$net getName] [expr {$port eq "" ? "without a driver" : "driven by port $port"}]"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]} $master] && [[$driver getMTerm] getName] eq "QN"} {
      incr flops
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      set fault "[$inst getName]/[[$driver getMTerm] getName] ($master)"
    }
    if {$flops > $scan_flops} {
      set fault "a loop"
    }
  }
  if {$fault ne ""} {
    puts "BROKEN scan_out\[$out_bit\] after $flops flops, at $fault"
    incr broken
    continue
  }
  if {$flops == 0} {
    puts "BROKEN scan_out\[$out_bit\] comes straight from scan_in\[$start\] without a flop"
    incr broken
    continue
  }
  if {$start in $starts} {
    puts "BROKEN scan_out\[$out_bit\] starts at scan_in\[$start\], which starts another chain too"
    incr broken
    continue
  }
  lappend starts $start
  incr chained $flops
  puts "CHAIN $start $out_bit $flops [expr {$inversions % 2}]"
}
puts "SCAN_FLOPS $scan_flops"
puts "CHAINED_FLOPS $chained"
if {$broken > 0 || [llength $starts] == 0 || $chained != $scan_flops} {
  exit 1
}
