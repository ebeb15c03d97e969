# Third arrangement on the 159.8 um hub (run C1, record "Hub arrangement"):
# the pairs over their tiles facing out, each bank's registers and the write
# bus beside its pair at the store's height, and each tile's forward
# register with its input register. Not released: the read data then ran
# down into the tile bands.
export HUB_DEPTH        = 159.8
export STORE_PLACE      = tiles
export STORE_FACING     = out
export CROSSBAR_CHANNEL = 28
export STORE_BAND_GAP   = 6
export BANK_REGISTERS   = beside
export FORWARD_BAND     = tile
export WRITE_BUS_SLICES = bank
export WEST_LINKS       = 1
