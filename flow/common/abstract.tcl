foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(IN_ODB)
read_spef $::env(IN_SPEF)

# The view must not carry the input driver, which the top adds itself.
set ::skip_driving_cells 1
set ::clock_tree_built 1
read_sdc $::env(IN_SDC)
set_propagated_clock [all_clocks]

# TIMING VIEW
# The arcs hold the tile's own tree. A source latency would be counted into
# every arc, and the top brings its own.
set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNER)
# The timer's settings under which the view reads as sign-off times the tile
source $::env(VIEW_SETTINGS)
write_timing_model -library_name head_tile_$corner -cell_name head_tile $::env(OUT_DIR)/head_tile_$corner.lib

# LAYOUT VIEW
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/head_tile.lef
}
