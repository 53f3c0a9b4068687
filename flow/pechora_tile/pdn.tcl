# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PLAN
# The top lands its mesh on the M6 straps, which are the tile's only supply
# pins. A VDD/VSS pair every 5.4 um on M6 and every 2.7 um on M5 leaves some
# 88% of M5 and 89% of M6 to signals. With M5 at 5.4 um the drop reached 0.87%
# under the clock tree's root buffers (run t10), against the tile's 0.5%: the
# M5-M6 vias and the stacks from M2 to M5 next to them carried that cluster's
# current. Halving the M5 pitch halves both, and gave 0.39% when the grid of
# t10's routed tile was rebuilt so and solved with its sign-off instance power.
# The patterns are centred on the core so that the tile's edges look alike.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

set m5_pitch 2.7
set m6_pitch 5.4

set m5_width 0.12
set m5_spacing 0.072
set m5_pair [expr {2 * $m5_width + $m5_spacing}]
set m5_count [expr {int(($core_width - $m5_pair) / $m5_pitch) + 1}]
set m5_offset [expr {($core_width - ($m5_count - 1) * $m5_pitch - $m5_pair) / 2.0}]

set m6_width 0.288
set m6_spacing 0.096
set m6_pair [expr {2 * $m6_width + $m6_spacing}]
set m6_count [expr {int(($core_height - $m6_pair) / $m6_pitch) + 1}]
set m6_offset [expr {($core_height - ($m6_count - 1) * $m6_pitch - $m6_pair) / 2.0}]

utl::report "pdn: $m5_count M5 pairs from x +[format %.3f $m5_offset], $m6_count M6 pairs from y +[format %.3f $m6_offset], pitch $m5_pitch and $m6_pitch um"

# CORE GRID
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset [format %.3f $m5_offset]
add_pdn_stripe -grid tile -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset [format %.3f $m6_offset]
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
