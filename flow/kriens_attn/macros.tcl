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
# Tile 0 at the west, all on the south edge of the core, pin edge up, and
# the row against the east end strip. Each tile starts on an M5 track so that
# its pins stay on the top's tracks, and the channels round up to the next
# track.
lassign [size_of $block u_tile0] tile_width tile_height
set track [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer M5] getPitch]]
set row_width [expr { 4 * $tile_width + 3 * $::env(TILE_CHANNEL) }]
set x [expr { floor(($core_right + $::env(CORE_MARGIN) - $::env(SIDE_STRIP) - $row_width) / $track) * $track }]
foreach name $tiles {
  set x [expr { ceil($x / $track - 1e-6) * $track }]
  place_macro -macro_name $name -location [list $x $core_bottom] -orientation R0
  set x [expr { $x + $tile_width + $::env(TILE_CHANNEL) }]
}
set hub_bottom [expr { $core_bottom + $tile_height }]
set row_left [ord::dbu_to_microns [[[$block findInst u_tile0] getBBox] xMin]]
set row_right [ord::dbu_to_microns [[[$block findInst u_tile3] getBBox] xMax]]
set row_middle [expr { ($row_left + $row_right) / 2.0 }]

# KEEP-OUTS
# The channels between the tiles and the east end strip stay free of cells,
# and so does a halo on the west side of tile 0. The west strip beside it
# holds the NPU links' logic.
set edges [list [expr { $row_left - $::env(MACRO_HALO) }]]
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
# sits along the hub's north edge, the ranking macro east of it facing west.
# Its middle lies halfway between the tile row's middle and the die's, so
# that its longest legs to a tile and to the NPU links' ports stay within
# about 50 um of each other. Over the macros only M6 runs east to west, so
# the hub's east-west traffic takes the channel between the store and the
# tiles.
lassign [size_of $block [lindex $store_macros 0]] bank_width bank_height
set pair_width [expr { 2 * $bank_width + $::env(CROSSBAR_CHANNEL) }]
lassign [size_of $block [lindex $rank_macros 0]] rank_width rank_height
set store_width [expr { 4 * $pair_width }]
set store_middle [expr { ($row_middle + ($core_left + $core_right) / 2.0) / 2.0 }]
set store_left [expr { $store_middle - $store_width / 2.0 }]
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

# HUB REGIONS
# Left to themselves, the crossbar's registers gathered in the 30 um above
# the tile edges, and tile 3's return registers stood 100 to 180 um west of
# it (run F2). Kept to the tiles and the store, the bank selects of all four
# tiles and the read registers of all four banks then gathered in 75 x 25 um
# below banks 0 and 1, pulled west by the K/V rows (run F3). Each tile's
# return and capture registers now stay over their own tile, and each
# bank's registers and tile h's forward register below pair h, so the
# crossbar spreads along the store in the tiles' order.
proc hub_region { block name box patterns } {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if { [string match $pattern $plain] } {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if { $count == 0 } {
    error "macros.tcl: no register matches $patterns for region $name"
  }
  puts [format "hub region %s: %d registers in %.1f %.1f %.1f %.1f" $name $count {*}$box]
}

# The write bus register drives all eight macros, whose data pins come out at
# the channels' south ends. Left free in the compact outline, it settled in
# the middle of the depth between the bands, where its wires and those of
# its sources took every horizontal track (run K7). There the outline puts
# its even bits in the first named pair's band and its odd bits in the
# second's (WRITE_BUS_PAIRS).
set bus_patterns [dict create]
if { [info exists ::env(WRITE_BUS_PAIRS)] && [llength $::env(WRITE_BUS_PAIRS)] == 2 } {
  lassign $::env(WRITE_BUS_PAIRS) even_pair odd_pair
  dict set bus_patterns $even_pair [list "u_store.bus_data\\\[*\[02468\]\\\]*"]
  dict set bus_patterns $odd_pair [list "u_store.bus_data\\\[*\[13579\]\\\]*"]
}

set tile_band_bottom [expr { $hub_bottom + $::env(MACRO_HALO) }]
set store_band_top [expr { $store_bottom - $::env(MACRO_HALO) }]
foreach name $tiles index {0 1 2 3} {
  set box [[$block findInst $name] getBBox]
  hub_region $block tile_side_$index \
    [list [ord::dbu_to_microns [$box xMin]] $tile_band_bottom \
      [ord::dbu_to_microns [$box xMax]] [expr { $tile_band_bottom + $::env(TILE_REGISTER_BAND) }]] \
    [list "g_hub\\\[$index\\\].in_row*" "g_hub\\\[$index\\\].capture_row*"]
  set left [expr { $store_left + $index * $pair_width }]
  hub_region $block bank_side_$index \
    [list $left [expr { $store_band_top - $::env(STORE_REGISTER_BAND) }] [expr { $left + $pair_width }] $store_band_top] \
    [concat [list "u_store.g_bank\\\[$index\\\].*" "g_hub\\\[$index\\\].forward_row*"] \
      [expr { [dict exists $bus_patterns $index] ? [dict get $bus_patterns $index] : {} }]]
}

