foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(IN_ODB)
read_sdc $::env(IN_SDC)
source $::env(WIRE_RC)
estimate_parasitics -placement

# TIMING VIEW
# The clock is still ideal here, and the view must not add a source latency.
set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNER)
write_timing_model -library_name head_tile_$corner -cell_name head_tile $::env(OUT_DIR)/head_tile_$corner.lib

# LAYOUT VIEW
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/head_tile.lef
}
