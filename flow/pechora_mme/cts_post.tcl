source [file join [file dirname [info script]] tile_insertion.tcl]
set block [ord::get_db_block]

proc ::top::centre {box} {
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A clock net is ungated when the way back to the clk port passes no clock gate.
proc ::top::ungated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set instance [$driver getInst]
    if {[string match ICG* [[$instance getMaster] getName]]} { return 0 }
    set input ""
    foreach iterm [$instance getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    if {$input eq ""} { return 0 }
    set net $input
  }
  return 0
}

# UNGATED TREE
# Every net of the built tree that carries the free-running clock: its driver's place and pin, and whether it
# feeds clock gates or registers directly.
set ::top::tree {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![::top::ungated $net]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} { set leaf 1 }
    if {[string match {ICG*} [[[$iterm getInst] getMaster] getName]]} { set leaf 1 }
  }
  lappend ::top::tree [list $net {*}[::top::centre [[$driver getInst] getBBox]] $leaf \
    [[$driver getInst] getName]/[[$driver getMTerm] getName]]
}
if {![llength $::top::tree]} { error "cts: found no net of the built clock tree" }

# REGISTER ARRIVAL
# Mean clock arrival at the strip's registers, late at SS and early at FF.
proc ::top::register_mean {} {
  estimate_parasitics -placement
  set late 0.0
  set early 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    incr count
  }
  if {$count == 0} { error "cts: no register clock pins found" }
  set ::top::register_late [expr {$late / $count}]
  set ::top::register_early [expr {$early / $count}]
  puts [format "cts: %d registers, mean clock arrival %.1f ps late at SS, %.1f ps early at FF" \
    $count $::top::register_late $::top::register_early]
}
::top::register_mean

# ALIGNMENT
# A macro's flops see its clock pin's arrival plus its own insertion delay, and should see the registers' mean.
# A macro that lands late moves to the tree net whose arrival fits best, one that lands early gets buffers in
# front of its clock pin while they bring the worse corner closer.
set ::top::tolerance 15.0
set ::top::delay_cell BUFx2_ASAP7_75t_R
set ::top::delay_count 0

proc ::top::offsets {pin_name late early} {
  set pin [get_pins $pin_name]
  return [list [expr {[get_property $pin arrival_max_rise] + $late - $::top::register_late}] \
               [expr {[get_property $pin arrival_min_rise] + $early - $::top::register_early}]]
}

# A delay buffer left without loads by a move is taken out, and so is the chain in front of it.
proc ::top::prune {net} {
  while {$net ne "NULL"} {
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { return }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_delay_* [[$driver getInst] getName]]} { return }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input
  }
}

# The buffer is built in the database. insert_buffer takes a net with one load for a different request and
# then stops on inconsistent parasitics (EST-0104), and most clock gates sit alone on their net.
proc ::top::delay_buffer {iterm name x y {cell ""}} {
  if {$cell eq ""} { set cell $::top::delay_cell }
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set input_net [$iterm getNet]
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $iterm connect $output_net
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
}

# Buffers and moves apply at iterm; the offsets are measured at the pin named by measure, by default iterm's own.
proc ::top::align {iterm late early {exclude {}} {leaf_only 0} {reach 1e9} {measure ""}} {
  set own_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin_name [expr {$measure eq "" ? $own_pin : $measure}]
  lassign [::top::offsets $pin_name $late $early] slow fast
  set report [format "cts: %-50s %+6.1f ps at SS, %+6.1f ps at FF" $pin_name $slow $fast]

  if {$slow > $::top::tolerance} {
    set target [expr {[get_property [get_pins $own_pin] arrival_max_rise] - $slow}]
    lassign [::top::centre [$iterm getBBox]] x y
    set best ""
    foreach entry $::top::tree {
      lassign $entry net net_x net_y leaf driver
      if {[dict exists $exclude [$net getName]] || ($leaf_only && !$leaf)} continue
      if {abs($net_x - $x) + abs($net_y - $y) > $reach} continue
      set arrival [get_property [get_pins $driver] arrival_max_rise]
      set cost [expr {abs($arrival - $target) + 0.2 * (abs($net_x - $x) + abs($net_y - $y))}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    set old_net [$iterm getNet]
    if {$best ne "" && $best ne $old_net} {
      $iterm disconnect
      $iterm connect $best
      ::top::prune $old_net
      estimate_parasitics -placement
      lassign [::top::offsets $pin_name $late $early] slow fast
      append report [format ", moved to %s: %+6.1f, %+6.1f" [$best getName] $slow $fast]
    }
  }

  # A buffer in front of a clock pin delays it some 2.5 times more at SS than at FF, so a pin that is early at
  # either corner gets buffers as long as the larger of its two offsets shrinks. A buffer that does not help is
  # taken out.
  set added 0
  while {min($slow, $fast) < -$::top::tolerance && $added < 12} {
    set worst [expr {max(abs($slow), abs($fast))}]
    set input_net [$iterm getNet]
    lassign [::top::centre [$iterm getBBox]] x y
    set name clock_delay_[incr ::top::delay_count]
    ::top::delay_buffer $iterm $name $x $y
    estimate_parasitics -placement
    lassign [::top::offsets $pin_name $late $early] new_slow new_fast
    if {max(abs($new_slow), abs($new_fast)) >= $worst} {
      set output_net [$iterm getNet]
      set buffer ""
      foreach other [$output_net getITerms] {
        if {[$other isOutputSignal]} { set buffer [$other getInst] }
      }
      if {$buffer eq ""} { error "cts: no driver on [$output_net getName] after the delay buffer at $pin_name" }
      $iterm disconnect
      $iterm connect $input_net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output_net
      estimate_parasitics -placement
      break
    }
    incr added
    set slow $new_slow
    set fast $new_fast
  }
  if {$added > 0} {
    append report [format ", %d delay buffers: %+6.1f, %+6.1f" $added $slow $fast]
  }
  puts $report
}

# MEMORY CLOCK PINS
# Each memory clock pin joins the nearest ungated leaf net of the strip's register tree. The pins are aligned
# with the registers like a macro without insertion delay once the branches are.
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] ni {fakeregfile_128x64 fakeram_256x64}} continue
  foreach iterm [$instance getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] ne "NULL"} continue
    lassign [::top::centre [$iterm getBBox]] x y
    set best ""
    foreach entry $::top::tree {
      lassign $entry net net_x net_y leaf
      if {!$leaf} continue
      set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} { error "cts: no leaf net for [$instance getName]/[[$iterm getMTerm] getName]" }
    $iterm connect $best
  }
}

# CLOCK GATE BRANCHES
# The tree builder balances each gated branch on its own, and the branch of the ungated registers (clkbuf_regs),
# but not the branches against each other. In run p16 their registers' mean arrivals at SS ranged from 669 to
# 822 ps, which put port registers up to 120 ps from their mean. The root of each branch is aligned here like a
# tile's clock pin, with its registers' mean latency below the root standing for the insertion delay. A root
# never moves onto a net of its own branch.
proc ::top::branch_nets {instance} {
  set nets {}
  set pending [list $instance]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[dict exists $nets [$net getName]]} continue
      dict set nets [$net getName] 1
      foreach load [$net getITerms] {
        set master [[[$load getInst] getMaster] getName]
        if {[$load isInputSignal] && [regexp {^(BUF|INV|ICG)} $master]} { lappend pending [$load getInst] }
      }
    }
  }
  return $nets
}

proc ::top::branch_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set instance [$driver getInst]
    if {[string match ICG* [[$instance getMaster] getName]] || [string match clkbuf_regs_* [$instance getName]]} {
      return $instance
    }
    set input ""
    foreach other [$instance getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} { set input [$other getNet] }
    }
    set net $input
  }
  return ""
}

# The branches are aligned to the 90th percentile of their means, not to the mean, so that most of them only
# need delay buffers. A late root may move only onto a leaf net within 30 um: a gate that loads a net of the delay
# chains slows every branch behind it, and a long clock wire that the estimate took for M5 routed to 345 ps of
# slew. The second pass adds buffers only, toward the same target, to correct what the first pass did to the
# other branches.
proc ::top::percentile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
}

for {set pass 1} {$pass <= 2} {incr pass} {
  set branches {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} continue
    set root [::top::branch_root [[sta::sta_to_db_inst $cell] findITerm CLK]]
    if {$root eq ""} continue
    dict lappend branches [$root getName] [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  if {![dict size $branches]} { error "cts: found no clock gate or register tree branch" }
  set means {}
  dict for {root arrivals} $branches {
    dict set means $root [list [expr {[tcl::mathop::+ {*}[lmap arrival $arrivals {lindex $arrival 0}]] / [llength $arrivals]}] \
                               [expr {[tcl::mathop::+ {*}[lmap arrival $arrivals {lindex $arrival 1}]] / [llength $arrivals]}]]
  }
  if {$pass == 1} {
    set branch_late [::top::percentile [lmap {root mean} $means {lindex $mean 0}] 0.9]
    set branch_early [::top::percentile [lmap {root mean} $means {lindex $mean 1}] 0.9]
  }
  set ::top::register_late $branch_late
  set ::top::register_early $branch_early
  puts [format "cts: pass %d aligns %d branches to %.1f ps at SS and %.1f ps at FF" \
    $pass [dict size $means] $::top::register_late $::top::register_early]
  dict for {root mean} $means {
    set instance [$block findInst $root]
    set input ""
    foreach iterm [$instance getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} { set input $iterm }
    }
    if {$input eq ""} { error "cts: no clock input on branch root $root" }
    set input_pin [get_pins $root/[[$input getMTerm] getName]]
    set late [expr {[lindex $mean 0] - [get_property $input_pin arrival_max_rise]}]
    set early [expr {[lindex $mean 1] - [get_property $input_pin arrival_min_rise]}]
    ::top::align $input $late $early [::top::branch_nets $instance] 1 [expr {$pass == 1 ? 30.0 : 0.0}]
  }
}
::top::register_mean

# MEMORY ALIGNMENT
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] ni {fakeregfile_128x64 fakeram_256x64}} continue
  foreach iterm [$instance getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} { ::top::align $iterm 0.0 0.0 {} 1 }
  }
}

# TILE CLOCK PINS
# The tree builder aims each tile's clk pin earlier than the registers by the insertion delay in the tile's
# Liberty. The offsets left at each corner are trimmed here against the middle of the tile's own spread, so
# that the tile's flops centre on the strip's registers.
lassign $::env(TOP_TILE_LIBS) slow_liberty fast_liberty
set slow_delays [::top::insertion_delay $slow_liberty]
set fast_delays [::top::insertion_delay $fast_liberty]
set tile_late [expr {([dict get $slow_delays min] + [dict get $slow_delays max]) / 2.0}]
set tile_early [expr {([dict get $fast_delays min] + [dict get $fast_delays max]) / 2.0}]
#
# Each tile's clk pin is driven by a BUFx12f of its own, and the delay buffers go in front of that driver. The
# tile's views are written with an ideal edge at clk, and the pin carries 13.7 fF, most of it the tile's own
# wire to its root buffer. In run p25 the last BUFx2 delay buffer drove it with 103 ps of slew at SS, which
# made the tile's root buffer slower than its view says: flat timing at FF read hold into the tiles 18 to 26 ps
# worse than the top's timing on the views did (run p23).
set ::top::tile_driver BUFx12f_ASAP7_75t_L
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] ne "pechora_tile"} continue
  set clk_pin [$instance findITerm clk]
  lassign [::top::centre [$clk_pin getBBox]] x y
  set driver_name clock_drive_[$instance getName]
  ::top::delay_buffer $clk_pin $driver_name $x $y $::top::tile_driver
  estimate_parasitics -placement
  set driver [$block findInst $driver_name]
  ::top::align [$driver findITerm A] $tile_late $tile_early {} 0 1e9 [$instance getName]/clk
}

global_connect

# TIMING REPAIR
# Port budgets count from the built tree's mean arrival, so the constraints are read again before the repair.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

# The memories ask for 50 ps of hold on each of some 700 inputs at every corner. The platform bars the HB delay
# cells, which give that in one or two cells where buffers take five, so they are freed for this repair, and the
# buffer count may pass the resizer's default cap of a fifth of the instances.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -max_buffer_percent 60

# SHIFT MODE HOLD
# In func mode scan_en is held low, so the scan-in paths are untimed. They are repaired for hold under the shift
# mode's constraints, and the func constraints are then read again for the later stages. Leaving scan_en free in
# one constraint set instead put false scan_en paths into both the setup and the hold repair.
set ::SIGNOFF_MODE shift
source $::env(TOP_SDC)
estimate_parasitics -placement
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 60 -verbose
unset ::SIGNOFF_MODE
source $::env(TOP_SDC)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
