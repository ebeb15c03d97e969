foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(IN_ODB)
read_spef $::env(IN_SPEF)

# The view must not carry the input driver, which the parent adds itself.
set ::skip_driving_cells 1
set ::clock_tree_built 1
read_sdc $::env(IN_SDC)
set_propagated_clock [all_clocks]

# TIMING VIEW
# The arcs hold the level's own tree. A source latency would be counted into
# every arc, and the parent brings its own.
set_clock_latency -source 0 [all_clocks]
set level $::env(LEVEL)
# The timer's settings under which the view reads as sign-off times the level
source $::env(VIEW_SETTINGS)
write_timing_model -library_name ${level}_$::env(CORNER) -cell_name $level $::env(OUT_LIB)

# LAYOUT VIEW
if { [info exists ::env(OUT_LEF)] && $::env(OUT_LEF) ne "" } {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
}
