foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(IN_DEF)

# The picture covers the die exactly, so that the spare clusters can be
# marked on it from their coordinates.
set die [[ord::get_db_block] getDieArea]
save_image -width $::env(WIDTH) \
  -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(OUT_PNG)
