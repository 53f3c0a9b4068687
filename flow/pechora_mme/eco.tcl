# SLEW, TIMING, CLOCK-LEAF AND PORT-REGISTER ECO
# Run p18 met every slew limit at global routing, after route_repair.tcl, yet its final report read 22 pins
# over the 320 ps limit, up to 383 ps: BUFx2 and BUFx3 repeaters in the strip that drive a tile input pair
# 300 um away in the row. The routed wire of those nets is 30 to 50% slower than the global-route estimate
# that repair_design worked to. The repairs are therefore run once more on the routed database, with its
# own extraction (ECO_STEP extract, a session of its own, because extraction rewrites the wires of the
# database that it reads).
#
# ECO_STEP clocks (this file) changes the clock tree and the far-reaching register outputs: CLOCK LEAVES
# (clock slew), PORT REGISTERS (the spread of the port registers' clock arrivals) and REGISTER OUTPUTS. It
# writes eco_clocks.odb and eco_state.tcl, the state before the ECO and the nets whose pins it moved.
# ECO_STEP repair (eco_repair.tcl) reads them in a session of its own, with the SDC read after the
# extracted and estimated parasitics, so that the port budgets count from the register nearest the mean
# clock arrival of the routed and changed tree, as at sign-off. OpenSTA cannot replace an input delay with a
# reference pin within one session. Up to run p30 the repairs read the SDC that the flow wrote after the
# clock tree, whose reference register had been chosen on the tree's estimated wire: on p29 they read the
# hold of scan_in[5] to u_tile_0_2/scan_in[1] over 4 ps better than sign-off (-0.9 ps).
source $::env(SCRIPTS_DIR)/load.tcl
if {$::env(ECO_STEP) eq "extract"} {
  read_db $::env(ECO_SOURCE)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  file mkdir $::env(ECO_DIR)
  write_spef $::env(ECO_DIR)/eco.spef
  exit
}
if {$::env(ECO_STEP) ne "clocks"} { error "eco: unknown step $::env(ECO_STEP)" }

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] eco_procs.tcl]

eco_signal_rc
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_DIR)/eco.spef
}
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
utl::report "eco: before the ECO"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The state before the repair: each instance's master and signal nets.
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend nets [$net getName] }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] $nets]
}

remove_fillers

# CLOCK LEAVES
# Sign-off of p18 read up to 86 ps of clock slew at TT against 60 ps on six flops (1 to 3 on a leaf net
# that also reaches memory clock pins, or on a long one), and three of them, result registers, were also
# the port registers furthest from the mean arrival (+47 to +50 ps against 45). Each leaf net with a flop
# over clock_slew_target at either loaded corner gets a second buffer beside the first, fed from the same
# net, placed at those flops' centre, and the flops move to it. On the drain in run p18e that buffer stood
# 80 um from its feeding net, whose new branch then made the rest of the drain's result registers 9 ps
# later once routed, two of them past the port-register limit (+49 ps); the port-register step below
# measures that. Placed beside the first buffer instead, the new buffer's own long wire read 172 ps of
# slew at its flops by the estimate. Slews here are SS's, which run above TT's; the moved flops' slews are
# reported after the estimate below.
set clock_slew_target 60.0
set clock_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set extra_touched {}
set slow_leaves [dict create]
set slow_names [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set pin_name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} { error "eco: no database pin for $pin_name" }
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set slew [get_property $pin slew_max]
  if {$slew <= $clock_slew_target} continue
  set net [$iterm getNet]
  utl::report "eco: $pin_name clock slew [format %.1f $slew] ps on [$net getName]"
  dict lappend slow_leaves [$net getName] $iterm
  dict lappend slow_names [$net getName] $pin_name
}
set count 0
set moved_flops {}
dict for {net_name iterms} $slow_leaves {
  set net [$block findNet $net_name]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  set driver_input [expr {$driver eq "NULL" ? "NULL" : [[$driver getInst] findITerm A]}]
  if {$driver_input eq "NULL" || [$driver_input getNet] eq "NULL"} {
    utl::report "eco: $net_name is not driven by a buffer, left as it is"
    continue
  }
  set parent [$driver_input getNet]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set name eco_clkbuf_$count
  incr count
  set buffer [odb::dbInst_create $block $clock_buffer_master $name]
  set leaf [odb::dbNet_create $block ${name}_net]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $leaf
  }
  $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  lappend extra_touched $net_name [$parent getName] [$leaf getName]
  lappend moved_flops {*}[dict get $slow_names $net_name]
  utl::report "eco: $name from [$parent getName] takes [llength $iterms] flops off $net_name"
}
if {$count > 0} {
  eco_reestimate $extra_touched
  foreach pin_name $moved_flops {
    utl::report [format "eco: %s clock slew %.1f ps on its new leaf" $pin_name [get_property [get_pins $pin_name] slew_max]]
  }
}

# PORT REGISTERS
# Sign-off holds each port register's clock arrival within 45.45 ps of the mean over all port registers, at
# each corner. In run p18e two drain result registers stood +49.0 ps from the mean at SS, at the end of the
# drain's four buffer levels under its clock gate, and the weight-ingress lane 1 registers stood at -44.5 ps.
# Port registers are those that a data path from an input port reaches, or from which one starts to an
# output port. Arrivals are the slow corner's; in run p18e the three corners' offsets differed by under 1 ps.
#
# Late: a branch is made earlier by taking out one of the buffers in a chain above it, a buffer that drives
# a single buffer or clock gate close by, as the clock tree stage's delay buffers do. Removing it moves every
# register of the branch earlier by its delay and the mean by that delay's share of the port registers, and
# the wire barely changes, so the new offsets are known before the change. A buffer stays where the worst
# setup slack among the flops and macros below it is under its delay plus port_setup_keep. Of the others on
# the latest register's clock path, the one chosen leaves the smallest score, if that improves on the score
# before. The score is the largest of the latest offset, -port_early_target, and the earliest offset's
# size less port_level_delay, since the early step below lifts registers under port_early_target by about
# that much. Up to three rounds, while the latest register is over port_late_target.
# Early: registers earlier than port_early_target move to a new buffer fed from their own leaf net and
# placed at their centre, one level further down. Long new branches were tried first for the late
# registers, a new buffer fed from two levels up; their wire made the rest of the branch later by the
# estimate, which for such branches read twice the routed delay in run p18e, so the outcome was not known.
set port_late_target 36.0
set port_early_target -34.0
set ::port_chain_reach 30.0
set port_setup_keep 5.0
set port_level_delay 22.0
set port_level_cap 200

proc eco_report_extremes {offsets} {
  set sorted [lsort -real -stride 2 -index 1 $offsets]
  foreach {name offset} [concat [lrange $sorted 0 5] [lrange $sorted end-5 end]] {
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    utl::report [format "eco:   %+.1f ps %s on %s" $offset $name [$net getName]]
  }
}
# The buffers and clock gates on a clock pin's path, nearest first.
proc eco_clock_path {pin_name} {
  set path {}
  set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set input [$inst findITerm A]
    } elseif {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } else {
      break
    }
    lappend path $inst
    set net [$input getNet]
  }
  return $path
}
# A buffer that may come out: it drives one buffer or clock gate within port_chain_reach.
proc eco_removable {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} { return 0 }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { return 0 }
  set load [[lindex $loads 0] getInst]
  if {![regexp {^(BUF|ICG)} [[$load getMaster] getName]]} { return 0 }
  lassign [$inst getLocation] x0 y0
  lassign [$load getLocation] x1 y1
  set reach [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [expr {$reach <= $::port_chain_reach}]
}

# The worst setup slack at the data pins of the flops and macros that a clock buffer reaches.
proc eco_subtree_setup {inst} {
  set worst 1e9
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$load findITerm Y] getNet]
        continue
      }
      if {[string match ICG* $master]} {
        lappend nets [[$load findITerm GCLK] getNet]
        continue
      }
      foreach data [$load getITerms] {
        if {$data eq $iterm || ![$data isInputSignal] || [$data getNet] eq "NULL"} continue
        if {[[$data getNet] getSigType] ni {SIGNAL CLOCK}} continue
        set pin [get_pins -quiet [$load getName]/[[$data getMTerm] getName]]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
      }
    }
  }
  return $worst
}

set port_pins [eco_port_clock_pins]
if {[llength $port_pins] == 0} { error "eco: found no port registers" }
set offsets [eco_offsets [eco_arrivals $port_pins]]
utl::report "eco: [llength $port_pins] port registers, offsets from the mean clock arrival [eco_spread $offsets] at SS"
eco_report_extremes $offsets

# LATE BRANCHES
for {set round 0} {$round < 3} {incr round} {
  set arrivals [eco_arrivals $port_pins]
  set offsets [eco_offsets $arrivals]
  set latest [lindex [lsort -real -stride 2 -index 1 -decreasing $offsets] 0]
  if {[dict get $offsets $latest] <= $port_late_target} break
  set paths [dict create]
  foreach name $port_pins { dict set paths $name [eco_clock_path $name] }
  set best ""
  set best_worst 1e9
  foreach inst [dict get $paths $latest] {
    if {![eco_removable $inst]} continue
    set delay [expr {[get_property [get_pins [$inst getName]/Y] arrival_max_rise] - \
                     [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
    set setup [eco_subtree_setup $inst]
    if {$setup < $delay + $port_setup_keep} {
      utl::report [format "eco: %s (%.1f ps) stays, setup in its branch is %.1f ps" [$inst getName] $delay $setup]
      continue
    }
    set trial [dict map {name value} $arrivals {
      expr {[lsearch -exact [dict get $paths $name] $inst] >= 0 ? $value - $delay : $value}
    }]
    set trial_offsets [eco_offsets $trial]
    set values [lsort -real [dict values $trial_offsets]]
    set worst [expr {max([lindex $values end], -$port_early_target, -[lindex $values 0] - $port_level_delay)}]
    utl::report [format "eco: without %s (%.1f ps) port registers would read %s" [$inst getName] $delay \
      [eco_spread $trial_offsets]]
    if {$worst < $best_worst} {
      set best $inst
      set best_worst $worst
    }
  }
  set values [lsort -real [dict values $offsets]]
  set now [expr {max([lindex $values end], -$port_early_target, -[lindex $values 0] - $port_level_delay)}]
  if {$best eq "" || $best_worst >= $now} {
    utl::report "eco: no buffer above $latest can come out to the registers' gain"
    break
  }
  # The buffer's loads move to its input net, and the buffer and its output net are removed.
  set input_net [[$best findITerm A] getNet]
  set output_net [[$best findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  utl::report "eco: [$best getName] taken out of the clock path, [$output_net getName] joined to [$input_net getName]"
  lappend extra_touched [$input_net getName]
  odb::dbInst_destroy $best
  odb::dbNet_destroy $output_net
  eco_reestimate $extra_touched
}

# EARLY REGISTERS
# Registers under port_early_target go one level down. Where the latest register is still over
# port_late_target, further registers go down too, earliest first, up to port_level_cap in all and none
# later than -20 ps, until a level's delay (port_level_delay, about a BUFx12f's) shared over all port
# registers would move the mean by the excess.
# Registers still under port_early_target after a level go down again, up to three levels, since each level
# also moves the mean. In run p22 the weight-ingress lane 0 registers stood at -65.7 ps, one level took them
# to -45.5 ps by the estimate, and sign-off read -49.3 ps against the 45.45 ps limit. On p22's routed
# database, three levels with port_early_target at -40 ps left -40.1 ps by the estimate, and at -34 ps
# (191 registers moved in three levels) +28.2 / -33.1 ps, 12 ps inside the limit for the routed wire.
for {set level 0} {$level < 3} {incr level} {
  set offsets [eco_offsets [eco_arrivals $port_pins]]
  set sorted [lsort -real -stride 2 -index 1 $offsets]
  set excess [expr {[lindex $sorted end] - $port_late_target}]
  set early_groups [dict create]
  set taken 0
  foreach {name offset} $sorted {
    set shift [expr {$taken * $port_level_delay / [llength $port_pins]}]
    if {$offset >= $port_early_target && ($shift >= $excess || $offset > -20.0 || $taken >= $port_level_cap)} break
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    dict lappend early_groups [[$iterm getNet] getName] $iterm
    incr taken
  }
  if {$taken > 0} {
    utl::report [format "eco: %d port registers go one level down, latest %+.1f ps" $taken [lindex $sorted end]]
  }
  dict for {net_name iterms} $early_groups {
    set leaf [$block findNet $net_name]
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set name eco_clkbuf_$count
    incr count
    set buffer [odb::dbInst_create $block $clock_buffer_master $name]
    set new_leaf [odb::dbNet_create $block ${name}_net]
    $new_leaf setSigType CLOCK
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $new_leaf
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $new_leaf
    }
    $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    lappend extra_touched $net_name [$new_leaf getName]
    utl::report "eco: $name from $net_name takes [llength $iterms] early port registers"
  }
  if {[dict size $early_groups] > 0} {
    eco_reestimate $extra_touched
  }
  if {$taken == 0} break
}
set offsets [eco_offsets [eco_arrivals $port_pins]]
utl::report "eco: port registers after the clock changes, offsets [eco_spread $offsets] at SS"
eco_report_extremes $offsets

# REGISTER OUTPUTS
# The whole reroute below moves the wire of nets that the repairs leave alone. In run p23 it gave three
# scale-bank register outputs 30 to 60% more wire capacitance and resistance than the first route's
# extraction, on the same pins: u_scale_banks.scale_token[51] from 190 to 304 ps of slew, [42] from 252 to
# 337 ps, at a repeater 82 um away, where the extraction had left them under repair_design's margin. An SDFHx1
# output is the weakest driver on such a net and has no layout twin to swap to once routed. A register
# output with a load farther than register_reach (Manhattan, from cell origin to cell origin) therefore gets
# a buffer beside it that takes every load farther than register_near, so the long wire hangs on a buffer.
# In p23's first route, 86 register outputs reached past 50 um, 70 of them in the scale banks, with at
# least 89 ps of setup slack. A net that reaches a port is left to repair_design, so that no port's net
# changes its name.
set register_reach 50.0
set register_near 15.0
set register_buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
if {$register_buffer_master eq "NULL"} { error "eco: no master BUFx4f_ASAP7_75t_R" }
set dbu [$block getDbUnitsPerMicron]
set register_touched {}
set register_count 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x0 y0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal]} continue
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set far {}
    set reach 0.0
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} continue
      lassign [[$iterm getInst] getLocation] x1 y1
      set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
      set reach [expr {max($reach, $distance)}]
      if {$distance > $register_near} { lappend far $iterm }
    }
    if {$reach <= $register_reach} continue
    if {[llength [$net getBTerms]] > 0} {
      utl::report [format "eco: %s reaches %.1f um and a port, left to repair_design" [$net getName] $reach]
      continue
    }
    set name eco_regbuf_$register_count
    incr register_count
    set buffer [odb::dbInst_create $block $register_buffer_master $name]
    set far_net [odb::dbNet_create $block ${name}_net]
    $far_net setSigType SIGNAL
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $far_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $far_net
    }
    $buffer setLocation $x0 $y0
    $buffer setPlacementStatus PLACED
    lappend register_touched [$net getName] [$far_net getName]
    utl::report [format "eco: %s takes %d loads of %s, which reach %.1f um" $name [llength $far] \
                   [$net getName] $reach]
  }
}
utl::report "eco: $register_count register outputs buffered"
if {$register_count > 0} {
  set extra_touched [concat $extra_touched $register_touched]
  eco_reestimate $extra_touched
}

# HANDOVER
set state [open $::env(ECO_DIR)/eco_state.tcl w]
puts $state [list set before $before]
puts $state [list set extra_touched [lsort -unique $extra_touched]]
close $state
write_db $::env(ECO_DIR)/eco_clocks.odb
