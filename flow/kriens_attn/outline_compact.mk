# The smallest outlines that the routed demand of run R12 allowed (159.8 um,
# the deepest hub within 170,000 um2), then seven bump rows (165.2 um), then
# more depth between the store and the tiles (170.1 um). None reached zero
# overflow at the final global route (runs K1 to K15), so this outline is
# not released. These are the settings of the best run, K14.
export HUB_DEPTH       = 170

# Left free, the write bus register settled between the register bands
# (run K7). Its even bits go to the band under pair 1 and its odd bits to
# the band under pair 2.
export WRITE_BUS_PAIRS = 1 2

# The crossbar's cells stood at 22 to 32% of the area between the store and
# the tiles, where their wires filled the horizontal tracks (run K12).
export PLACE_DENSITY   = 0.25
