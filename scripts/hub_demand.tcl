# Signal nets across each north-south and east-west cut of a placed level,
# counted from the bounding box of each net's pins. The cuts run every 20 um
# across the die's width and every 10 um across its height.
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

proc pin_point { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list $x $y]
}

# CUTS
set x_cuts {}
for { set x [ord::microns_to_dbu 20] } { $x < [$die xMax] } { incr x [ord::microns_to_dbu 20] } {
  lappend x_cuts $x
  set across_x($x) 0
}
set y_cuts {}
for { set y [ord::microns_to_dbu 10] } { $y < [$die yMax] } { incr y [ord::microns_to_dbu 10] } {
  lappend y_cuts $y
  set across_y($y) 0
}

# NETS
set counted 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND CLOCK} } {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [pin_point $iterm]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  if { [llength $points] < 2 } {
    continue
  }
  set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
  foreach x $x_cuts {
    if { [lindex $xs 0] < $x && [lindex $xs end] > $x } {
      incr across_x($x)
    }
  }
  foreach y $y_cuts {
    if { [lindex $ys 0] < $y && [lindex $ys end] > $y } {
      incr across_y($y)
    }
  }
  incr counted
}
if { $counted == 0 } {
  error "no signal net in $::env(IN_ODB)"
}

# REPORT
puts "signal nets $counted"
foreach x $x_cuts {
  puts [format "cut x %6.1f um  nets across %5d" [ord::dbu_to_microns $x] $across_x($x)]
}
foreach y $y_cuts {
  puts [format "cut y %6.1f um  nets across %5d" [ord::dbu_to_microns $y] $across_y($y)]
}
