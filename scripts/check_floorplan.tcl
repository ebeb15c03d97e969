foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(IN_DEF)

set level $::env(LEVEL)
set block [ord::get_db_block]
set failures 0

proc expect { condition message } {
  if { $condition } {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc um { value } {
  return [ord::dbu_to_microns $value]
}

proc near { a b tolerance } {
  return [expr { abs($a - $b) <= $tolerance }]
}

# The last of the configuration files that sets a name wins
proc setting { name } {
  set found {}
  foreach path $::env(CONFIG) {
    set file [open $path]
    set text [read $file]
    close $file
    if { [regexp -line "^export\\s+$name\\s*\\+?=\\s*(.*)$" $text -> value] } {
      set found [string trim $value]
    }
  }
  if { $found eq {} } {
    error "$name is not set in $::env(CONFIG)"
  }
  return $found
}

proc setting_or { name default } {
  if { [catch { setting $name } value] } {
    return $default
  }
  return $value
}

proc instances_of { master_name } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  return $found
}

proc by_x { a b } {
  return [expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }]
}

proc box_of { inst } {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc pin_boxes { bterm } {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  return $boxes
}

proc layer_level { name } {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# OUTLINE AND UTILIZATION
# The DEF keeps no core outline, and the rows left after the taps can cover
# less, so the core is the die less the configured margin.
set die [$block getDieArea]
lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] die_left die_bottom die_right die_top
set margin [setting CORE_MARGIN]
lassign [list [expr { $die_left + $margin }] [expr { $die_bottom + $margin }] \
  [expr { $die_right - $margin }] [expr { $die_top - $margin }]] core_left core_bottom core_right core_top
set die_width [expr { $die_right - $die_left }]
set die_height [expr { $die_top - $die_bottom }]
set core_area [expr { ($core_right - $core_left) * ($core_top - $core_bottom) }]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
puts [format "die %.3f x %.3f um, core %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $die_width $die_height $core_area $cell_area $macro_area $utilization]

if { $level eq "head_tile" } {
  expect [near [expr { $die_height / $die_width }] 1.96 0.06] "tile outline keeps the 100 x 196 shape"
  expect [expr { $utilization >= 53.0 && $utilization <= 75.0 }] \
    "tile utilization from 53% at the floorplan, at most 75% once placed"
} else {
  expect [near [expr { $die_width / $die_height }] 1.4 [expr { 0.054 / $die_height }]] \
    [format "top outline is 1.4:1 to the placement grid (%.3f x %.3f um, %.5f:1)" $die_width $die_height \
      [expr { $die_width / $die_height }]]
}

# MACROS
if { $level eq "head_tile" } {
  set bank_macros [lsort -command by_x [instances_of fakeram_256x128]]
  set score_macros [lsort -command by_x [instances_of fakeram7_256x32]]
  set key_macros {}
  set value_macros {}
  foreach inst $bank_macros {
    if { [string match [setting KEY_MACROS] [$inst getName]] } {
      lappend key_macros $inst
    } elseif { [string match [setting VALUE_MACROS] [$inst getName]] } {
      lappend value_macros $inst
    }
  }
  expect [expr { [llength $key_macros] == 2 && [llength $value_macros] == 2 && [llength $score_macros] == 2 }] \
    "two key, two value and two score macros"

  foreach inst $key_macros {
    lassign [box_of $inst] left bottom right top
    expect [expr { [$inst getOrient] eq "MY" && [near $left $core_left 0.1] }] \
      "key macro [$inst getName] on the west edge with pins facing east"
  }
  foreach inst $value_macros {
    lassign [box_of $inst] left bottom right top
    expect [expr { [$inst getOrient] eq "R0" && [near $right $core_right 0.1] }] \
      "value macro [$inst getName] on the east edge with pins facing west"
  }
  foreach column [list $key_macros $value_macros] {
    if { [llength $column] == 2 } {
      lassign [lsort -real [list [lindex [box_of [lindex $column 0]] 1] [lindex [box_of [lindex $column 1]] 1]]] lower upper
      expect [expr { [near $lower $core_bottom 0.1] && [near $upper [expr { $lower + 84.0 }] 0.1] }] \
        "[[lindex $column 0] getName] and [[lindex $column 1] getName] stacked from the south edge"
    }
  }
  if { [llength $score_macros] == 2 && [llength $key_macros] && [llength $value_macros] } {
    lassign $score_macros west east
    set key_right [lindex [box_of [lindex $key_macros 0]] 2]
    set value_left [lindex [box_of [lindex $value_macros 0]] 0]
    expect [expr { [near [lindex [box_of $west] 1] $core_bottom 0.1] && [near [lindex [box_of $east] 1] $core_bottom 0.1]
                   && [lindex [box_of $west] 0] > $key_right && [lindex [box_of $east] 2] < $value_left }] \
      "score macros at the south end between the key and value columns"
    expect [expr { [$west getOrient] eq "R0" && [$east getOrient] eq "MY" }] \
      "score macros back to back, pins facing the key and value columns"
  }
} else {
  set tiles [lsort -command by_x [instances_of head_tile]]
  expect [expr { [lmap inst $tiles { $inst getName }] eq {u_tile0 u_tile1 u_tile2 u_tile3} }] \
    "four tiles in a row, tile 0 at the west"
  set tile_top $core_bottom
  foreach inst $tiles {
    lassign [box_of $inst] left bottom right top
    set tile_top $top
    expect [expr { [$inst getOrient] eq "R0" && [near $bottom $core_bottom 0.1] }] \
      "[$inst getName] on the south edge, pin edge facing the hub"
  }
  set hub_depth [expr { $die_top - $tile_top }]
  expect [near $hub_depth [setting HUB_DEPTH] 0.27] [format "hub %.1f um deep" $hub_depth]
  set west_strip [expr { [lindex [box_of [lindex $tiles 0]] 0] - $die_left }]
  set east_strip [expr { $die_right - [lindex [box_of [lindex $tiles end]] 2] }]
  expect [expr { $east_strip >= [setting SIDE_STRIP] - 0.2 && $east_strip <= [setting SIDE_STRIP] + 0.2 }] \
    [format "tile row against the east end, strip %.2f um" $east_strip]
  puts [format "west strip %.1f um" $west_strip]

  # Channels between the tiles stay within 10 to 12 um and free of cells.
  set channels {}
  for { set index 1 } { $index < [llength $tiles] } { incr index } {
    set left [lindex [box_of [lindex $tiles [expr { $index - 1 }]]] 2]
    set right [lindex [box_of [lindex $tiles $index]] 0]
    expect [expr { $right - $left >= 10.0 - 0.01 && $right - $left <= 12.0 }] \
      [format "channel %d is %.2f um wide" $index [expr { $right - $left }]]
    lappend channels [list $left $core_bottom $right $tile_top]
  }
  foreach channel $channels {
    lassign $channel left bottom right top
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if { [um [$box xMin]] <= $left + 0.01 && [um [$box xMax]] >= $right - 0.01
           && [um [$box yMin]] <= $bottom + 0.01 && [um [$box yMax]] >= $top - 0.01 } {
        set covered 1
      }
    }
    set intruders 0
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] } {
        continue
      }
      lassign [box_of $inst] x0 y0 x1 y1
      if { $x1 > $left && $x0 < $right && $y1 > $bottom && $y0 < $top } {
        incr intruders
      }
    }
    expect [expr { $covered && $intruders == 0 }] \
      [format "channel at x %.1f kept out, %d cells in it" $left $intruders]
  }

  set store [lsort -command by_x [instances_of fakeram_256x128]]
  set rank [instances_of fakeram7_256x32]
  expect [expr { [llength $store] == 8 && [llength $rank] == 1 }] "eight query-store macros and one ranking macro"
  set orientations [lmap inst $store { $inst getOrient }]
  if { [setting_or STORE_FACING in] eq "out" } {
    expect [expr { $orientations eq {R0 MY R0 MY R0 MY R0 MY} }] \
      "query store in four mirrored pairs back to back, pins facing the gaps beside each pair"
  } else {
    expect [expr { $orientations eq {MY R0 MY R0 MY R0 MY R0} }] \
      "query store in four mirrored pairs, pins facing the crossbar inside each pair"
  }
  if { [setting_or STORE_PLACE row] eq "tiles" && [llength $store] == 8 } {
    set centred 1
    foreach tile $tiles { west east } $store {
      set pair_middle [expr { ([lindex [box_of $west] 0] + [lindex [box_of $east] 2]) / 2.0 }]
      set tile_middle [expr { ([lindex [box_of $tile] 0] + [lindex [box_of $tile] 2]) / 2.0 }]
      if { ![near $pair_middle $tile_middle 1.0] } {
        set centred 0
      }
    }
    expect $centred "each pair of the query store over its own tile"
  }
  set in_hub 1
  foreach inst [concat $store $rank] {
    if { [lindex [box_of $inst] 1] < $tile_top } {
      set in_hub 0
    }
  }
  expect $in_hub "store and ranking macros in the hub"
  if { [llength $store] == 8 && [llength $rank] == 1 } {
    set store_left [lindex [box_of [lindex $store 0]] 0]
    set store_right [lindex [box_of [lindex $store end]] 2]
    set store_middle [expr { ($store_left + $store_right) / 2.0 }]
    expect [near $store_middle [expr { ($die_left + $die_right) / 2.0 }] [expr { 0.15 * $die_width }]] \
      "query store in the middle of the hub"
    lassign [box_of [lindex $rank 0]] left bottom right top
    expect [expr { ($left >= $store_right && $left - $store_right <= 30.0)
                   || ($right <= $store_left && $store_left - $right <= 30.0) }] \
      "ranking macro next to the store"
  }
}

# PINS
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in { POWER GROUND } } {
    continue
  }
  foreach box [pin_boxes $bterm] {
    lassign $box layer x0 y0 x1 y1
    set middle_x [expr { ($x0 + $x1) / 2.0 }]
    set middle_y [expr { ($y0 + $y1) / 2.0 }]
    if { $level eq "head_tile" } {
      set right_side [near $y1 $die_top 0.01]
    } elseif { [string match npu_* $name] } {
      set right_side [near $x0 $die_left 0.01]
    } elseif { [string match apb_* $name] } {
      set right_side [expr { [near $y1 $die_top 0.01] && $middle_x < ($die_left + $die_right) / 2.0 }]
    } elseif { $name eq "clk" } {
      set right_side [expr { [near $y1 $die_top 0.01] && $middle_x >= $die_right - 10.0 }]
    } else {
      set right_side 1
    }
    if { !$right_side } {
      lappend misplaced $name
    }
  }
}
if { $level eq "head_tile" } {
  expect [expr { [llength $misplaced] == 0 }] "all signal pins on the north edge ([lrange $misplaced 0 4])"
  set clock_box [lindex [pin_boxes [$block findBTerm clk]] 0]
  set clock_x [expr { ([lindex $clock_box 1] + [lindex $clock_box 3]) / 2.0 }]
  expect [near $clock_x [expr { ($die_left + $die_right) / 2.0 }] [expr { 0.02 * $die_width }]] \
    "clock pin in the middle of the north edge"
} else {
  expect [expr { [llength $misplaced] == 0 }] \
    "NPU ports on the west edge, APB ports north of the west half, clk at the north-east corner ([lrange $misplaced 0 4])"
}

# ROUTING LAYERS
set top_layer [setting MAX_ROUTING_LAYER]
expect [expr { $top_layer eq [dict get {head_tile M6 kriens_attn M7} $level] }] "signals routed up to $top_layer"
set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach box [pin_boxes $bterm] {
    set layer [lindex $box 0]
    if { [$bterm getSigType] in { POWER GROUND } } {
      lappend supply_layers $layer
    } elseif { [layer_level $layer] > [layer_level $top_layer] } {
      lappend high_pins [$bterm getName]
    }
  }
}
expect [expr { [llength $high_pins] == 0 }] "no signal pin above $top_layer"
if { $level eq "head_tile" } {
  expect [expr { [lsort -unique $supply_layers] eq {M7} }] "supply pins on M7"
} else {
  set strap_layers {}
  foreach net [$block getNets] {
    if { [$net getSigType] ni { POWER GROUND } } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { ![$wire isVia] } {
          lappend strap_layers [[$wire getTechLayer] getName]
        }
      }
    }
  }
  set strap_layers [lsort -unique $strap_layers]
  expect [expr { "M8" in $strap_layers && "M9" in $strap_layers }] "M8 and M9 power straps"
}

# THRESHOLD VOLTAGES
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    incr cells
    if { [string match *_ASAP7_75t_SL [[$inst getMaster] getName]] } {
      incr slvt_cells
    }
  }
}
set slvt_share [expr { 100.0 * $slvt_cells / max(1, $cells) }]
expect [expr { $slvt_share <= 35.0 }] [format "SLVT cells %.1f%% of %d, at most 35%%" $slvt_share $cells]

# SCAN
set scan_flops 0
set open_enables 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDF* $master] } {
    incr scan_flops
    if { [[$inst findITerm SE] getNet] eq "NULL" } {
      incr open_enables
    }
  } elseif { [regexp {^(DFF|DHL|DLL)} $master] } {
    lappend plain_flops [$inst getName]
  }
}
expect [expr { $scan_flops > 0 && [llength $plain_flops] == 0 }] \
  "scan flops only: $scan_flops scan flops, [llength $plain_flops] plain ([lrange $plain_flops 0 4])"
expect [expr { $open_enables == 0 }] "every scan flop has its scan enable connected"

puts "$failures failed"
if { $failures } {
  exit 1
}
