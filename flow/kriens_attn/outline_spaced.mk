# Second arrangement on the 159.8 um hub (run B1, record "Hub arrangement"):
# the pairs spaced evenly along the tile row, each bank's registers in the
# gap east of its pair at the store's height, so that the read data between
# the banks runs over the macros on M6. Not released: M6 over the macros
# could not carry it.
export HUB_DEPTH        = 159.8
export STORE_PLACE      = spaced
export CROSSBAR_CHANNEL = 28
export WRITE_BUS_SLICES = tile
export WEST_LINKS       = 1
