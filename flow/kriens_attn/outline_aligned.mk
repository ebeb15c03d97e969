# The 159.8 um hub, the deepest whose die stays within 170,000 um2, with
# each of the store's pairs over its own tile (runs A1 to A29, record "Hub
# arrangement").
export HUB_DEPTH        = 159.8
export STORE_PLACE      = tiles

# A pair's macros stand back to back, their pins facing the open gaps
# between the pairs. Through a channel's mouth their 530 pins' wires met
# the bank band at 100% of the router's capacity (run A7). The channel
# setting then only spaces the ranking macro from pair 0.
export STORE_FACING     = out
export CROSSBAR_CHANNEL = 28

# The bank bands stand 10 um below the store, so that the wires out of the
# pin edges fan out before they reach them (runs A5, A6 and A19).
export STORE_BAND_GAP   = 10

# The write bus register's bits stand in the tile bands by slice, beside
# the capture registers that feed it, which took its mux out of the rows
# between the bands (run A5). The NPU links stand beside their pins on the
# west edge.
export WRITE_BUS_SLICES = tile
export WEST_LINKS       = 1

# Spread at 0.35, the crossbar's logic filled the gaps beside the pairs and
# joined across them over the macros' south ends; at 0.25 it spread further
# (runs A4, A8 and A15).
export PLACE_DENSITY    = 0.45

# With the store spread over the tile row, the 50 um grid left two
# clusters within reach of the APB registers, between the ranking macro and
# pair 0, and the top's trial change found no spares for its patch there
# (layout R16). At 40 um the trial maps onto 35 spares (layout R17).
export SPARE_GRID       = 40 40
