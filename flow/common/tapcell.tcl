# TAP AND END CAP CELLS
# Rows stop MACRO_HALO short of every macro, which keeps a halo around it
# free of cells. Row pieces narrower than 14 um would get no tap, so they are
# dropped, which also clears the channels between the tiles.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO) \
  -row_min_width 14
