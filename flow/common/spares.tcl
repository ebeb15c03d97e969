# SPARE CELLS
# Clusters of spare cells on a grid over the logic, placed FIRM between the
# global placements, or after the second. SPARE_GRID gives the grid's pitch
# in x and y, SPARE_REACH the distance within which every cell must find a
# cluster, SPARE_CLOCKS the clock ports of the spare flops: two flops on the
# first, and one on each other clock where its flops lie within reach.
set block [ord::get_db_block]
set db [ord::get_db]
source [file join [file dirname [info script]] clock_source.tcl]

set reach [ord::microns_to_dbu $::env(SPARE_REACH)]
lassign $::env(SPARE_GRID) pitch_x pitch_y
set pitch_x [ord::microns_to_dbu $pitch_x]
set pitch_y [ord::microns_to_dbu $pitch_y]
set min_cells 20
set clocks $::env(SPARE_CLOCKS)

# Kinds in the two rows of a cluster, each with its cell
set lower_row {
  tielo TIELOx1 tiehi TIEHIx1 inv2 INVx2 inv4 INVx4 buf2 BUFx2 buf4 BUFx4
  nand2_1 NAND2x1 nand2_2 NAND2x1 nor2_1 NOR2x1 nor2_2 NOR2x1 ao21 AO21x1 oa21 OA21x2
}
set upper_row {
  xor2 XOR2x1 xnor2 XNOR2x1 ao22 AO22x1 flop_1 SDFHx1 flop_2 SDFHx1
}

proc spare_master { cell } {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
  if { $master eq "NULL" } {
    error "no master $cell"
  }
  return $master
}

# LOGIC CELLS, PORTS AND THE FLOPS' CLOCKS
set cells {}
set clocked [dict create]
foreach inst [$block getInsts] {
  if { [$inst isBlock] || [$inst isFixed] || [[$inst getMaster] isFiller] } {
    continue
  }
  lassign [$inst getLocation] x y
  lappend cells [list $x $y]
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin ne "NULL" && [[$inst getMaster] findMTerm SI] ne "NULL" && [$clock_pin getNet] ne "NULL" } {
    dict lappend clocked [clock_source [$clock_pin getNet]] [list $x $y]
  }
}
# Ports count with the cells, since the buffers and gates that scan and
# repair put at the ports come later
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    if { [$bpin getPlacementStatus] ne "NONE" } {
      set box [$bpin getBBox]
      lappend cells [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
}
if { [llength $cells] == 0 } {
  error "no placed cells to cover with spares"
}

# Points are binned by the reach, so that a count within the reach looks at
# nine bins
set ::spare_bin $reach
proc spare_bins { points } {
  set bins [dict create]
  foreach point $points {
    lassign $point x y
    dict lappend bins [list [expr { $x / $::spare_bin }] [expr { $y / $::spare_bin }]] $point
  }
  return $bins
}

proc spare_count_within { bins x y radius } {
  set count 0
  set column [expr { $x / $::spare_bin }]
  set line [expr { $y / $::spare_bin }]
  foreach dx { -1 0 1 } {
    foreach dy { -1 0 1 } {
      set key [list [expr { $column + $dx }] [expr { $line + $dy }]]
      if { ![dict exists $bins $key] } {
        continue
      }
      foreach point [dict get $bins $key] {
        lassign $point px py
        if { hypot($px - $x, $py - $y) <= $radius } {
          incr count
        }
      }
    }
  }
  return $count
}

# FREE ROW SPANS
# Rows already stop short of macros. Taps, end caps and hard blockages are
# taken out of them, and each placed cluster too.
set ::spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::spare_rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ::spare_taken [dict create]
proc spare_take { y x0 x1 } {
  dict lappend ::spare_taken $y [list $x0 $x1]
}
foreach inst [$block getInsts] {
  if { [$inst isFixed] && ![$inst isBlock] } {
    set box [$inst getBBox]
    spare_take [$box yMin] [$box xMin] [$box xMax]
  }
}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set box [$blockage getBBox]
  foreach entry $::spare_rows {
    lassign $entry - - y0 - y1
    if { $y0 < [$box yMax] && $y1 > [$box yMin] } {
      spare_take $y0 [$box xMin] [$box xMax]
    }
  }
}

# The free place nearest to (x, y) for a row of the given width, as row,
# left edge and distance
proc spare_span { x y width } {
  set best {}
  foreach entry $::spare_rows {
    lassign $entry row x0 y0 x1 y1
    if { $x1 - $x0 < $width } {
      continue
    }
    set site [[$row getSite] getWidth]
    set left [expr { max($x0, min($x1 - $width, $x - $width / 2)) }]
    set left [expr { $x0 + (($left - $x0) / $site) * $site }]
    set busy [expr { [dict exists $::spare_taken $y0] ? [dict get $::spare_taken $y0] : {} }]
    set candidates [list $left]
    foreach interval $busy {
      lassign $interval b0 b1
      lappend candidates [expr { $x0 + (($b1 - $x0 + $site - 1) / $site) * $site }]
      lappend candidates [expr { $x0 + (($b0 - $width - $x0) / $site) * $site }]
    }
    foreach left $candidates {
      if { $left < $x0 || $left + $width > $x1 } {
        continue
      }
      set clear 1
      foreach interval $busy {
        lassign $interval b0 b1
        if { $left < $b1 && $left + $width > $b0 } {
          set clear 0
          break
        }
      }
      if { !$clear } {
        continue
      }
      set distance [expr { abs($left + $width / 2 - $x) + abs(($y0 + $y1) / 2 - $y) }]
      if { $best eq "" || $distance < [lindex $best 2] } {
        set best [list $row $left $distance]
      }
    }
  }
  return $best
}

# A grid point that stands over a macro, its halo, a blockage or a tap is
# not used, so that no cluster lands on a macro's pin face
proc spare_on_free_row { x y } {
  foreach entry $::spare_rows {
    lassign $entry - x0 y0 x1 y1
    if { $x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1 } {
      continue
    }
    if { [dict exists $::spare_taken $y0] } {
      foreach interval [dict get $::spare_taken $y0] {
        if { $x >= [lindex $interval 0] && $x < [lindex $interval 1] } {
          return 0
        }
      }
    }
    return 1
  }
  return 0
}

# Cells of a cluster keep both neighbours' detailed placement padding
# between them and at both ends, or its placement check fails on them
proc spare_padding { row } {
  return [expr { 2 * $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) * [[$row getSite] getWidth] }]
}

proc spare_row_width { kinds } {
  set row [lindex $::spare_rows 0 0]
  set width [spare_padding $row]
  foreach { kind cell } $kinds {
    incr width [expr { [[spare_master $cell] getWidth] + [spare_padding $row] }]
  }
  return $width
}

# Places one row of a cluster and returns its cells by kind, and the middle
# of the row above
proc spare_place_row { cluster kinds x y } {
  set block [ord::get_db_block]
  set span [spare_span $x $y [spare_row_width $kinds]]
  if { $span eq "" } {
    error "no free row for spare cluster $cluster near ($x, $y)"
  }
  lassign $span row left
  set bottom [[$row getBBox] yMin]
  set padding [spare_padding $row]
  spare_take $bottom $left [expr { $left + [spare_row_width $kinds] }]
  incr left $padding
  set placed [dict create]
  foreach { kind cell } $kinds {
    set master [spare_master $cell]
    set inst [odb::dbInst_create $block $master [format "spare_%03d_%s" $cluster $kind]]
    $inst setOrient [$row getOrient]
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    incr left [expr { [$master getWidth] + $padding }]
    dict set placed $kind $inst
  }
  return [list $placed [expr { $bottom + 3 * [[$row getBBox] dy] / 2 }]]
}

# Ties every input of a spare cell low, except what the scan chain and the
# clock tree own
proc spare_tie { inst low_net } {
  set flop [expr { [[$inst getMaster] findMTerm SI] ne "NULL" }]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![$iterm isInputSignal] || ($flop && $pin ne "D") } {
      continue
    }
    $iterm connect $low_net
  }
}

# CLUSTERS
set cell_bins [spare_bins $cells]
set clock_bins [dict create]
dict for { clock flops } $clocked {
  dict set clock_bins $clock [spare_bins $flops]
}
set core [$block getCoreArea]
set columns [expr { max(1, ([$core dx] + $pitch_x - 1) / $pitch_x) }]
set lines [expr { max(1, ([$core dy] + $pitch_y - 1) / $pitch_y) }]
set first_x [expr { ([$core xMin] + [$core xMax]) / 2 - ($columns - 1) * $pitch_x / 2 }]
set first_y [expr { ([$core yMin] + [$core yMax]) / 2 - ($lines - 1) * $pitch_y / 2 }]
set scan_enable [[$block findBTerm scan_en] getNet]
set main_clock [lindex $clocks 0]

# Grid points first. Then the points of a finer grid, row by row, that
# have a cell or port within reach but lie farther than four fifths of the reach from
# every cluster get a cluster of their own. That covers the channels
# between macros, where repair puts buffers after the clusters are in.
set points {}
for { set line 0 } { $line < $lines } { incr line } {
  for { set column 0 } { $column < $columns } { incr column } {
    set x [expr { $first_x + $column * $pitch_x }]
    set y [expr { $first_y + $line * $pitch_y }]
    if { ![spare_on_free_row $x $y] || [spare_count_within $cell_bins $x $y $reach] < $min_cells } {
      continue
    }
    lappend points [list $x $y]
  }
}
set step [expr { $reach / 5 }]
set near [expr { 4 * $reach / 5 }]
for { set y [expr { [$core yMin] + $step / 2 }] } { $y < [$core yMax] } { incr y $step } {
  for { set x [expr { [$core xMin] + $step / 2 }] } { $x < [$core xMax] } { incr x $step } {
    if { [spare_count_within [spare_bins $points] $x $y $near] } {
      continue
    }
    if { ![spare_on_free_row $x $y] || [spare_count_within $cell_bins $x $y $reach] == 0 } {
      continue
    }
    lappend points [list $x $y]
  }
}

set cluster 0
set counts [dict create]
foreach point $points {
  lassign $point x y
  set upper $upper_row
  foreach clock [lrange $clocks 1 end] {
    if { [dict exists $clock_bins $clock] && [spare_count_within [dict get $clock_bins $clock] $x $y $reach] } {
      lappend upper flop_$clock SDFHx1
    }
  }

  set low_net [odb::dbNet_create $block [format "spare_%03d_low" $cluster]]
  lassign [spare_place_row $cluster $lower_row $x $y] lower above
  lassign [spare_place_row $cluster $upper $x $above] upper_cells
  set members [dict merge $lower $upper_cells]

  [[dict get $members tielo] findITerm L] connect $low_net
  dict for { kind inst } $members {
    dict incr counts [regsub {_.*$} $kind ""]
    if { [string match flop* $kind] } {
      set clock [expr { $kind eq "flop_1" || $kind eq "flop_2" ? $main_clock : [string range $kind 5 end] }]
      [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
      [$inst findITerm SE] connect $scan_enable
      spare_tie $inst $low_net
      continue
    }
    spare_tie $inst $low_net
    $inst setDoNotTouch 1
  }
  $low_net setDoNotTouch 1
  incr cluster
}

puts "Spare cells: $cluster clusters, [tcl::mathop::+ {*}[dict values $counts]] cells ($counts)"
