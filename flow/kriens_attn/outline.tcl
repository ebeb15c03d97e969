# OUTLINE
# The four tiles stand in a row along the south edge with plain channels
# between them and a narrow strip at each end. The die keeps the 1.4:1 shape,
# and the hub takes the height above the tiles.
set tile [[ord::get_db] findMaster head_tile]
set tile_width [ord::dbu_to_microns [$tile getWidth]]
set tile_height [ord::dbu_to_microns [$tile getHeight]]
set margin $::env(CORE_MARGIN)

set die_width [expr { 4 * $tile_width + 3 * $::env(TILE_CHANNEL) + 2 * $::env(SIDE_STRIP) }]
set die_height [expr { $die_width / $::env(ASPECT_RATIO) }]
set hub_depth [expr { $die_height - $tile_height - 2 * $margin }]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr { $die_width - $margin }] [expr { $die_height - $margin }]]
puts [format "Outline: tile %.3f x %.3f um, die %.3f x %.3f um, hub %.1f um deep" \
  $tile_width $tile_height $die_width $die_height $hub_depth]
