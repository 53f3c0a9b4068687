# Views of the placed tile for the top's constraint check in CI. They carry
# placement estimates of the wires and ideal clocks, so they serve the early
# check of the top's constraints and never its timing sign-off.
set corner $::env(TILE_VIEW_CORNER)
set suffix [dict get {slow ss typical tt fast ff} $corner]
set libraries [dict get {slow SLOW_LIB_FILES typical TC_NLDM_LIB_FILES fast FAST_LIB_FILES} $corner]
set views $::env(TILE_VIEWS_DIR)
file mkdir $views

# LIBRARIES AND DATABASE
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env($libraries) {
  read_liberty $lib
}
read_db $::env(TILE_VIEW_SOURCE)

# CONSTRAINTS AND WIRES
set ::abstract_views 1
read_sdc $::env(TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# VIEWS
write_timing_model -library_name pechora_tile_$suffix -cell_name pechora_tile \
  $views/pechora_tile_$suffix.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/pechora_tile.lef
}
