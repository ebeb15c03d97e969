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
# Each bank's two macros form a mirrored pair, and the store sits along the
# hub's north edge. Over the macros only M6 runs east to west. A pair's
# macros face each other across the crossbar channel, or, with STORE_FACING
# = out, stand back to back with their pins facing the open ground on
# either side of the pair.
lassign [size_of $block [lindex $store_macros 0]] bank_width bank_height
set ::facing_out [expr { [info exists ::env(STORE_FACING)] && $::env(STORE_FACING) eq "out" }]
set channel [expr { $::facing_out ? 0 : $::env(CROSSBAR_CHANNEL) }]
set pair_width [expr { 2 * $bank_width + $channel }]
lassign [size_of $block [lindex $rank_macros 0]] rank_width rank_height
set store_bottom [expr { $core_top - $::env(MACRO_HALO) - $bank_height }]
set rank_bottom [expr { $core_top - $::env(MACRO_HALO) - $rank_height }]

proc place_pair { west east x bottom } {
  set bank_width [lindex [size_of [ord::get_db_block] $west] 0]
  # On whole database units, so that macros standing back to back abut
  # exactly instead of 1 nm apart, which breaks the spacing of their
  # obstructions.
  set x [expr { round($x * 1000) / 1000.0 }]
  if { $::facing_out } {
    place_macro -macro_name $west -location [list $x $bottom] -orientation R0
    place_macro -macro_name $east -location [list [expr { $x + $bank_width }] $bottom] -orientation MY
  } else {
    place_macro -macro_name $west -location [list $x $bottom] -orientation MY
    place_macro -macro_name $east -location [list [expr { $x + $bank_width + $::env(CROSSBAR_CHANNEL) }] $bottom] -orientation R0
  }
}

set pair_lefts {}
if { $::env(STORE_PLACE) eq "row" } {
  # The pairs stand back to back, the ranking macro one channel east of
  # them facing west. The store's middle lies halfway between the tile row's
  # middle and the die's, so that its longest legs to a tile and to the NPU
  # links' ports stay within about 50 um of each other. The hub's east-west
  # traffic then takes the channel between the store and the tiles.
  set store_width [expr { 4 * $pair_width }]
  set store_middle [expr { ($row_middle + ($core_left + $core_right) / 2.0) / 2.0 }]
  set x [expr { $store_middle - $store_width / 2.0 }]
  foreach { west east } $store_macros {
    place_pair $west $east $x $store_bottom
    lappend pair_lefts $x
    set x [expr { $x + $pair_width }]
  }
  place_macro -macro_name [lindex $rank_macros 0] \
    -location [list [expr { $x + $::env(CROSSBAR_CHANNEL) }] $rank_bottom] -orientation R0
} elseif { $::env(STORE_PLACE) eq "tiles" } {
  # Each pair stands centred over its own tile, so that a bank's leg to its
  # tile runs north to south, and the gaps between the pairs stay open on
  # every layer. The ranking macro stands west of pair 0 facing west, beside
  # the layer controller and egress, which share its masks, and a channel
  # away from pair 0 when that pair's pins face it.
  foreach { west east } $store_macros name $tiles {
    set box [[$block findInst $name] getBBox]
    set middle [expr { ([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2.0 }]
    set x [expr { $middle - $pair_width / 2.0 }]
    place_pair $west $east $x $store_bottom
    lappend pair_lefts $x
  }
  set rank_gap [expr { $::facing_out ? $::env(CROSSBAR_CHANNEL) : 2 * $::env(MACRO_HALO) }]
  place_macro -macro_name [lindex $rank_macros 0] \
    -location [list [expr { [lindex $pair_lefts 0] - $rank_gap - $rank_width }] $rank_bottom] -orientation R0
} elseif { $::env(STORE_PLACE) eq "spaced" } {
  # The pairs stand evenly along the tile row, pair 0 at its west end, each
  # with a gap east of it that holds its bank's registers at the store's
  # own height. The crossbar's read data between the banks then runs over
  # the macros on M6, which no other bus uses there, instead of in the depth
  # below the store. The ranking macro stands west of pair 0 as above.
  set gap [expr { ($row_right - $row_left - 4 * $pair_width) / 4.0 }]
  set x $row_left
  foreach { west east } $store_macros {
    place_pair $west $east $x $store_bottom
    lappend pair_lefts $x
    set x [expr { $x + $pair_width + $gap }]
  }
  place_macro -macro_name [lindex $rank_macros 0] \
    -location [list [expr { [lindex $pair_lefts 0] - 2 * $::env(MACRO_HALO) - $rank_width }] $rank_bottom] -orientation R0
} else {
  error "macros.tcl: STORE_PLACE must be row, tiles or spaced, not $::env(STORE_PLACE)"
}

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

# With the pairs spread over the tile row, the bus register's bits go by
# slice, 64 to a band, either in the bank bands (WRITE_BUS_SLICES = bank),
# so that its wires to the macros start under every pair, or in the tile
# bands (tile), beside the capture registers that feed it.
set tile_patterns [dict create]
if { [info exists ::env(WRITE_BUS_SLICES)] && $::env(WRITE_BUS_SLICES) ne "" } {
  foreach index {0 1 2 3} {
    set patterns {}
    for { set bit [expr { 64 * $index }] } { $bit < 64 * ($index + 1) } { incr bit } {
      lappend patterns "u_store.bus_data\\\[$bit\\\]*"
    }
    switch $::env(WRITE_BUS_SLICES) {
      bank { dict lappend bus_patterns $index {*}$patterns }
      tile { dict lappend tile_patterns $index {*}$patterns }
      default { error "macros.tcl: WRITE_BUS_SLICES must be bank or tile" }
    }
  }
}

# Tile h's forward register, which takes the bank select, stands with the
# banks by default, or with the tile's input register (FORWARD_BAND = tile),
# so that the read data's east-west run lies by the tile bands.
set forward_here bank
if { [info exists ::env(FORWARD_BAND)] && $::env(FORWARD_BAND) ne "" } {
  set forward_here $::env(FORWARD_BAND)
}
if { $forward_here ni {bank tile} } {
  error "macros.tcl: FORWARD_BAND must be bank or tile"
}

# BANK_REGISTERS = beside puts each bank's registers beside its pair
# instead of below it.
set bank_beside [expr { [info exists ::env(BANK_REGISTERS)] && $::env(BANK_REGISTERS) eq "beside" }]

set tile_band_bottom [expr { $hub_bottom + $::env(MACRO_HALO) }]
# STORE_BAND_GAP keeps the bank bands further below the store, so that the
# wires leaving the macros' pin edges can fan out before they reach them.
set band_gap $::env(MACRO_HALO)
if { [info exists ::env(STORE_BAND_GAP)] && $::env(STORE_BAND_GAP) ne "" } {
  set band_gap [expr { max($band_gap, $::env(STORE_BAND_GAP)) }]
}
set store_band_top [expr { $store_bottom - $band_gap }]

foreach name $tiles index {0 1 2 3} {
  set box [[$block findInst $name] getBBox]
  hub_region $block tile_side_$index \
    [list [ord::dbu_to_microns [$box xMin]] $tile_band_bottom \
      [ord::dbu_to_microns [$box xMax]] [expr { $tile_band_bottom + $::env(TILE_REGISTER_BAND) }]] \
    [concat [list "g_hub\\\[$index\\\].in_row*" "g_hub\\\[$index\\\].capture_row*"] \
      [expr { $forward_here eq "tile" ? [list "g_hub\\\[$index\\\].forward_row*"] : {} }] \
      [expr { [dict exists $tile_patterns $index] ? [dict get $tile_patterns $index] : {} }]]
  # With each pair over its own tile, a bank's band is as wide as the tile
  # below it, since the gaps between the pairs are free. With the pairs
  # spaced, it fills the gap east of its pair at the store's height.
  set left [lindex $pair_lefts $index]
  set right [expr { $left + $pair_width }]
  set bottom [expr { $store_band_top - $::env(STORE_REGISTER_BAND) }]
  set top $store_band_top
  if { $::env(STORE_PLACE) eq "tiles" && $bank_beside } {
    # The bank's registers stand beside its pair at the store's height, in
    # the halves of the gaps that its macros' pins face.
    set rank_right [ord::dbu_to_microns [[[$block findInst [lindex $rank_macros 0]] getBBox] xMax]]
    set left [expr { $index > 0 ? ([lindex $pair_lefts [expr { $index - 1 }]] + $pair_width + $left) / 2.0 : $rank_right + $::env(MACRO_HALO) }]
    set right [expr { $index < 3 ? ($right + [lindex $pair_lefts [expr { $index + 1 }]]) / 2.0 : $row_right }]
    set bottom $store_band_top
    set top [expr { $core_top - $::env(MACRO_HALO) }]
  } elseif { $::env(STORE_PLACE) eq "tiles" } {
    set left [ord::dbu_to_microns [$box xMin]]
    set right [ord::dbu_to_microns [$box xMax]]
  } elseif { $::env(STORE_PLACE) eq "spaced" } {
    set left [expr { $right + $::env(MACRO_HALO) }]
    set right [expr { $index < 3 ? [lindex $pair_lefts [expr { $index + 1 }]] - $::env(MACRO_HALO) : $row_right }]
    set bottom $store_bottom
    set top [expr { $core_top - $::env(MACRO_HALO) }]
  }
  hub_region $block bank_side_$index [list $left $bottom $right $top] \
    [concat [list "u_store.g_bank\\\[$index\\\].*"] \
      [expr { $forward_here eq "bank" ? [list "g_hub\\\[$index\\\].forward_row*"] : {} }] \
      [expr { [dict exists $bus_patterns $index] ? [dict get $bus_patterns $index] : {} }]]
}

# NPU LINKS
# Ingress and egress stand beside their own pins on the west edge (WEST_LINKS):
# ingress's landing registers in the strip west of tile 0 and egress in the
# hub west of the store's macros. The beat register, which feeds the tiles'
# forward registers and the write bus, is left to the placer.
if { [info exists ::env(WEST_LINKS)] && $::env(WEST_LINKS) } {
  set west_edge [ord::dbu_to_microns [[[$block findInst [lindex $rank_macros 0]] getBBox] xMin]]
  hub_region $block ingress_west \
    [list $core_left $core_bottom [expr { $row_left - $::env(MACRO_HALO) }] $hub_bottom] \
    [list "u_ingress.land_data*" "u_ingress.ready_*" "u_ingress.landed*"]
  hub_region $block egress_west \
    [list $core_left [expr { $hub_bottom + $::env(MACRO_HALO) }] [expr { $west_edge - $::env(MACRO_HALO) }] $core_top] \
    [list "u_egress.*"]
}
