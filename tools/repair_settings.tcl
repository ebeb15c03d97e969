# REPAIR SETTINGS OF THE TOP
# Sourced before the first repair of the top (the flow's resize step), and
# kept in the database for every later step.
#
# By default the router's repairs also cure nets that switching neighbours
# may slow down: nets into the tiles' pins and nets routed over the tiles
# and the memories get faster edges by further buffers. No limit of the
# specification asks for that, and sign-off times without crosstalk. At the
# top that cure found 18,029 such nets after the first global route and put
# 25,242 buffers into 22,669 nets (run R10). It strung up to 17 buffers
# between a tile's output pin and its capture register, so that the tile's
# out_ and prob_ outputs took more than their budget on the top side, and
# the added wiring left global routing with overflow. The slew, load and
# fanout limits of the libraries and the constraints are still repaired.
set_signoff_parts -noise_cures 0
puts "Repair settings: [get_signoff_parts]"
