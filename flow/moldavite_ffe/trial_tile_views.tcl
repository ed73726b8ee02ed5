# TRIAL TILE VIEWS
# Writes the tile's LEF and one Liberty view of the corner VIEW_CORNER from a placed tile
# database, for trial runs of the top before the tile is routed. The clocks are ideal, as
# in the top before its tree, and the views are estimates from placement parasitics.
source [file join [file dirname [info script]] .. common view_limits.tcl]
set corner $::env(VIEW_CORNER)
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
source $::env(PLATFORM_TCL)
foreach lib $::env($libraries) {
  read_liberty $lib
}
read_db $::env(VIEW_TILE_ODB)

# Function mode, as signed off. The driving cell is taken off the inputs, since the
# model would count it into every arc.
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
read_sdc $::env(VIEW_TILE_SDC)
set_drive 0 [all_inputs]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name ffe_tile_$corner -cell_name ffe_tile $::env(VIEW_DIR)/ffe_tile_$corner.lib
limit_view_inputs $::env(VIEW_DIR)/ffe_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/ffe_tile.lef
}
