# OUTLINE
# The hub's depth comes from its east-west routing demand and the die keeps
# the 1.4:1 shape. The four tiles stand in a row along the south edge, east
# of a west strip that takes whatever width the shape leaves.
set tile [[ord::get_db] findMaster head_tile]
set tile_width [ord::dbu_to_microns [$tile getWidth]]
set tile_height [ord::dbu_to_microns [$tile getHeight]]
set margin $::env(CORE_MARGIN)
set row_height 0.27
set site_width 0.054

set core_height [expr { ceil(($tile_height + $::env(HUB_DEPTH) - $margin) / $row_height - 1e-6) * $row_height }]
set die_height [expr { $core_height + 2 * $margin }]
set core_width [expr { round(($::env(ASPECT_RATIO) * $die_height - 2 * $margin) / $site_width) * $site_width }]
set die_width [expr { $core_width + 2 * $margin }]
set row_width [expr { 4 * $tile_width + 3 * $::env(TILE_CHANNEL) + $::env(SIDE_STRIP) }]
set west_strip [expr { $die_width - $row_width }]
if { $west_strip < 0 } {
  error "outline.tcl: a die of $die_width um is narrower than the tile row"
}

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr { $die_width - $margin }] [expr { $die_height - $margin }]]
puts [format "Outline: tile %.3f x %.3f um, die %.3f x %.3f um (%.4f:1), hub %.1f um deep, west strip %.1f um" \
  $tile_width $tile_height $die_width $die_height [expr { $die_width / $die_height }] \
  [expr { $die_height - $margin - $tile_height }] $west_strip]
