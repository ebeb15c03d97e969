# TOP MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc macros_of { block master_name } {
  set names {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc size_of { block name } {
  set master [[$block findInst $name] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

set tiles [macros_of $block head_tile]
set store_macros [macros_of $block fakeram_256x128]
set rank_macros [macros_of $block fakeram7_256x32]
if { $tiles ne {u_tile0 u_tile1 u_tile2 u_tile3} || [llength $store_macros] != 8 || [llength $rank_macros] != 1 } {
  error "expected tiles u_tile0 to u_tile3, 8 query-store macros and 1 ranking macro, found\
    {$tiles}, [llength $store_macros] and [llength $rank_macros]"
}

# TILES
# Tile 0 at the west, all on the south edge of the core, pin edge up. Each
# tile starts on an M5 track so that its pins stay on the top's tracks, and
# the channels round up to the next track.
lassign [size_of $block u_tile0] tile_width tile_height
set track [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer M5] getPitch]]
set x $::env(SIDE_STRIP)
foreach name $tiles {
  set x [expr { ceil($x / $track - 1e-6) * $track }]
  place_macro -macro_name $name -location [list $x $core_bottom] -orientation R0
  set x [expr { $x + $tile_width + $::env(TILE_CHANNEL) }]
}
set hub_bottom [expr { $core_bottom + $tile_height }]

# CHANNEL KEEP-OUTS
# The channels between the tiles and the strips at the ends stay free of
# cells. The hub's logic belongs above the tiles.
set edges [list $core_left]
foreach name $tiles {
  set box [[$block findInst $name] getBBox]
  lappend edges [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
}
lappend edges $core_right
foreach { left right } $edges {
  create_blockage -region [list $left $core_bottom $right [expr { $hub_bottom + $::env(MACRO_HALO) }]]
}

# QUERY STORE
# Each bank's two macros form a mirrored pair whose pins face the crossbar
# channel between them, and neighbouring pairs stand back to back. The store
# sits in the middle of the hub along its north edge, the ranking macro east
# of it facing west. Over the macros only M6 runs east to west, so the hub's
# east-west traffic takes the channel between the store and the tiles, which
# is the wider for it.
lassign [size_of $block [lindex $store_macros 0]] bank_width bank_height
set pair_width [expr { 2 * $bank_width + $::env(CROSSBAR_CHANNEL) }]
lassign [size_of $block [lindex $rank_macros 0]] rank_width rank_height
set store_width [expr { 4 * $pair_width }]
set store_left [expr { ($core_left + $core_right - $store_width - $::env(CROSSBAR_CHANNEL) - $rank_width) / 2.0 }]
set store_bottom [expr { $core_top - $::env(MACRO_HALO) - $bank_height }]

set x $store_left
foreach { west east } $store_macros {
  place_macro -macro_name $west -location [list $x $store_bottom] -orientation MY
  place_macro -macro_name $east -location [list [expr { $x + $bank_width + $::env(CROSSBAR_CHANNEL) }] $store_bottom] -orientation R0
  set x [expr { $x + $pair_width }]
}

set rank_bottom [expr { $core_top - $::env(MACRO_HALO) - $rank_height }]
place_macro -macro_name [lindex $rank_macros 0] \
  -location [list [expr { $x + $::env(CROSSBAR_CHANNEL) }] $rank_bottom] -orientation R0

foreach name [concat $tiles $store_macros $rank_macros] {
  [$block findInst $name] setPlacementStatus FIRM
}
