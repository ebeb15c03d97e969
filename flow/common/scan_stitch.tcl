# SCAN CHAIN STITCHING
set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_source.tcl]

# Pin locations
proc scan_pin_location { term } {
  if { [string match *dbBTerm* $term] } {
    if { [$term getFirstPinPlacementStatus] ni { PLACED FIRM LOCKED COVER } } {
      return {}
    }
    set box [$term getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  return [lrange [$term getAvgXY] 1 2]
}

# Net on an output pin
proc scan_output_net { block iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "scan_[$inst getId]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Tie nets left without loads
proc scan_remove_tie_net { net } {
  if { [llength [$net getBTerms]] } {
    return
  }
  foreach iterm [$net getITerms] {
    if { ![string match TIE* [[[$iterm getInst] getMaster] getName]] } {
      return
    }
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

# Units are placed in a snake of bands across a half strip, going down or
# up as given. A band is sqrt(2 A / n) high for n units on an area A, which
# keeps a few units side by side in each band, and at least one row high.
proc scan_snake { units downward } {
  if { [llength $units] == 0 } {
    return {}
  }
  set ys [lmap unit $units { lindex $unit 2 }]
  set xs [lmap unit $units { lindex $unit 1 }]
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1 }]
  set band [expr { max(270, int(sqrt(2.0 * $width * ($high - $low + 1) / [llength $units]))) }]
  set keyed {}
  foreach unit $units {
    lassign $unit - x y
    if { $downward } {
      set row [expr { ($high - $y) / $band }]
    } else {
      set row [expr { ($y - $low) / $band }]
    }
    set across [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $across $unit]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Flops in a unit
proc scan_unit_size { unit } {
  return [expr { [lindex $unit 0] eq "tile" ? [lindex $unit 5] : [llength [lindex $unit 0]] }]
}

# CHAINS BY CLOCK
# SCAN_CLOCKS pairs each clock port with its number of chains, in chain
# order.
set chain_count 0
foreach bterm [$block getBTerms] {
  if { [string match {scan_in\[*\]} [$bterm getName]] } {
    incr chain_count
  }
}
if { [info exists ::env(SCAN_CLOCKS)] && $::env(SCAN_CLOCKS) ne "" } {
  set clock_plan $::env(SCAN_CLOCKS)
} else {
  set clock_plan [list clk $chain_count]
}
set planned 0
foreach { clock count } $clock_plan {
  incr planned $count
}
if { $planned != $chain_count } {
  error "SCAN_CLOCKS plans $planned chains for $chain_count scan_in ports"
}

# FLOPS BY CLOCK
# The two stages of a synchronizer stay together, so that the first stage
# feeds nothing but the second.
set units [dict create]
set stages [dict create]
set tiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$inst isBlock] } {
    if { [$master findMTerm {scan_in[0]}] ne "NULL" } {
      lappend tiles $inst
    }
    continue
  }
  if { [$master findMTerm SI] eq "NULL" } {
    continue
  }
  if { ![string match SDFH* [$master getName]] } {
    error "[$inst getName]: falling-edge scan flops would need a lock-up latch"
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if { $clock eq "" } {
    error "[$inst getName]: no clock port found behind its CLK pin"
  }
  if { [regexp {^(.*)\.stage([12])(\$.*)?$} [$inst getName] -> prefix stage] } {
    dict set stages $prefix $stage $inst
    dict set stages $prefix clock $clock
    continue
  }
  lassign [scan_pin_location [$inst findITerm CLK]] x y
  dict lappend units $clock [list [list $inst] $x $y]
}
dict for { prefix pair } $stages {
  if { ![dict exists $pair 1] || ![dict exists $pair 2] } {
    error "synchronizer $prefix has no pair of stages"
  }
  set first [dict get $pair 1]
  lassign [scan_pin_location [$first findITerm CLK]] x y
  dict lappend units [dict get $pair clock] [list [list $first [dict get $pair 2]] $x $y]
}

# TILE CHAINS
set tile_chains [dict create]
set tile_chain_count 0
if { [llength $tiles] } {
  if { ![info exists ::env(SCAN_TILE_CHAINS)] || ![file readable $::env(SCAN_TILE_CHAINS)] } {
    error "SCAN_TILE_CHAINS must name the tile's chain order file"
  }
  set handle [open $::env(SCAN_TILE_CHAINS)]
  gets $handle
  while { [gets $handle line] >= 0 } {
    lassign [regexp -all -inline {\S+} $line] chain position name inverted
    dict lappend tile_chains $chain [list $name $inverted]
  }
  close $handle
  set tile_chain_count [dict size $tile_chains]
}
foreach tile $tiles {
  set clock [clock_source [[$tile findITerm clk] getNet]]
  for { set chain 0 } { $chain < $tile_chain_count } { incr chain } {
    set scan_in [$tile findITerm "scan_in\[$chain\]"]
    lassign [scan_pin_location $scan_in] x y
    set length [llength [dict get $tile_chains $chain]]
    dict lappend units $clock [list tile $x $y $tile $chain $length]
  }
}

# CHAIN ORDER
# Each clock's units are cut into strips by x, one for each chain, the
# strips going to the chains in the order of their ports. A chain goes down
# one half of its strip, through its tile chains and up the other half.
set order [dict create]
set first_chain 0
foreach { clock count } $clock_plan {
  if { ![dict exists $units $clock] } {
    error "no scan flops on clock $clock"
  }
  set flops {}
  set segments {}
  foreach unit [dict get $units $clock] {
    if { [lindex $unit 0] eq "tile" } {
      lappend segments $unit
    } else {
      lappend flops $unit
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set segments [lsort -integer -index 1 $segments]

  set chains {}
  for { set chain $first_chain } { $chain < $first_chain + $count } { incr chain } {
    set x_in [lindex [scan_pin_location [$block findBTerm "scan_in\[$chain\]"]] 0]
    set x_out [lindex [scan_pin_location [$block findBTerm "scan_out\[$chain\]"]] 0]
    if { $x_in eq "" || $x_out eq "" } {
      lappend chains [list $chain $chain -1]
    } else {
      lappend chains [list $chain [expr { ($x_in + $x_out) / 2 }] $x_in]
    }
  }
  set chains [lsort -integer -index 1 $chains]

  set total 0
  foreach unit [concat $flops $segments] {
    incr total [scan_unit_size $unit]
  }
  set taken 0
  set placed 0
  for { set index 0 } { $index < $count } { incr index } {
    lassign [lindex $chains $index] chain - x_in
    set own [lrange $segments [expr { $index * [llength $segments] / $count }] \
      [expr { ($index + 1) * [llength $segments] / $count - 1 }]]
    set share [expr { ($index + 1) * $total / $count - $index * $total / $count }]
    foreach segment $own {
      incr share -[scan_unit_size $segment]
    }
    set strip {}
    set size 0
    while { $taken < [llength $flops] && ($size < $share || $index == $count - 1) } {
      set unit [lindex $flops $taken]
      lappend strip $unit
      incr size [scan_unit_size $unit]
      incr taken
    }

    set west {}
    set west_size 0
    set east {}
    foreach unit $strip {
      if { $west_size < $size / 2 } {
        lappend west $unit
        incr west_size [scan_unit_size $unit]
      } else {
        lappend east $unit
      }
    }
    set middle [expr { [llength $east] ? [lindex $east 0 1] : $x_in }]
    if { $x_in <= $middle } {
      set sequence [concat [scan_snake $west 1] $own [scan_snake $east 0]]
    } else {
      set sequence [concat [scan_snake $east 1] [lreverse $own] [scan_snake $west 0]]
    }
    dict set order $chain $sequence
    incr placed [llength $sequence]
  }
  if { $placed != [llength $flops] + [llength $segments] } {
    error "clock $clock: $placed of [expr { [llength $flops] + [llength $segments] }] units in chains"
  }
  incr first_chain $count
}

# CONNECTIONS
# Every link runs from a QN pin, so each flop holds its scan bit inverted
# once more than the flop before it. The tie on each scan output gives way
# to the last flop, through the port's buffer where there is one already or
# else through a new one.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# SCAN OUTPUT GATES
# A chain can end on a flop without reset, whose output is unknown after
# reset. With SCAN_OUT_GATE set, each scan output is ANDed with scan_en, so
# that it is 0 outside shift.
set gate_outputs [expr { [info exists ::env(SCAN_OUT_GATE)] && $::env(SCAN_OUT_GATE) }]
if { $gate_outputs } {
  set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
  set scan_enable_port [$block findBTerm scan_en]
  if { $scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL" } {
    error "SCAN_OUT_GATE needs a connected scan_en port"
  }
  set scan_enable_net [$scan_enable_port getNet]
}
# SCAN INPUT BUFFERS
# Where the chains are stitched after the ports got their buffers, as at the
# top, SCAN_IN_BUFFER gives each scan input a buffer of its own. Timing
# repair removed seven of them in run R7, leaving scan_in[16] on a flop's
# scan input, so they are kept from repair.
set buffer_inputs [expr { [info exists ::env(SCAN_IN_BUFFER)] && $::env(SCAN_IN_BUFFER) }]

set rows {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if { $net eq "NULL" } {
    error "scan_in\[$chain\] has no net"
  }
  if { $buffer_inputs } {
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    set buffered_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered_net
    lassign [scan_pin_location $port] x y
    $buffer setLocation [expr { int($x) }] [expr { int($y) }]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    set net $buffered_net
  }
  set inverted 0
  set position 0
  foreach unit [dict get $order $chain] {
    if { [lindex $unit 0] eq "tile" } {
      lassign $unit - - - tile tile_chain
      set scan_in [$tile findITerm "scan_in\[$tile_chain\]"]
      set old [$scan_in getNet]
      $scan_in disconnect
      if { $old ne "NULL" } {
        scan_remove_tie_net $old
      }
      $scan_in connect $net
      foreach entry [dict get $tile_chains $tile_chain] {
        lassign $entry name tile_inverted
        lappend rows [list $chain $position "[$tile getName]/$name" [expr { $inverted ^ $tile_inverted }]]
        incr position
      }
      set inverted [expr { $inverted ^ $tile_inverted ^ 1 }]
      set net [scan_output_net $block [$tile findITerm "scan_out\[$tile_chain\]"]]
      continue
    }
    foreach flop [lindex $unit 0] {
      [$flop findITerm SI] connect $net
      lappend rows [list $chain $position [$flop getName] $inverted]
      incr position
      set inverted [expr { $inverted ^ 1 }]
      set net [scan_output_net $block [$flop findITerm QN]]
    }
  }

  if { $position == 0 || $position > 2000 } {
    error "scan chain $chain has $position flops"
  }
  set last [lindex $rows end 2]
  if { [regexp {\.stage1(\$.*)?$} $last] } {
    error "scan chain $chain ends on the synchronizer stage $last"
  }
  if { $gate_outputs } {
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_enable_net
    [$gate findITerm Y] connect $gated_net
    set driver [lindex [dict get $order $chain] end]
    $gate setLocation [expr { int([lindex $driver 1]) }] [expr { int([lindex $driver 2]) }]
    $gate setPlacementStatus PLACED
    set net $gated_net
  }
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set port_buffer NULL
  set tie_net $out_net
  while { 1 } {
    set driver [expr { $tie_net eq "NULL" ? "NULL" : [net_driver $tie_net] }]
    if { $driver eq "NULL" } {
      error "scan_out\[$chain\] has no driver"
    }
    set master [[[$driver getInst] getMaster] getName]
    if { [string match TIE* $master] } {
      break
    }
    if { ![string match BUF* $master] } {
      error "scan_out\[$chain\] is driven by [[$driver getInst] getName], not by a tie cell"
    }
    set port_buffer [$driver getInst]
    set tie_net [[$port_buffer findITerm A] getNet]
  }
  if { $port_buffer ne "NULL" } {
    [$port_buffer findITerm A] disconnect
    [$port_buffer findITerm A] connect $net
    scan_remove_tie_net $tie_net
  } else {
    foreach iterm [$out_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    set driver [lindex [dict get $order $chain] end]
    $buffer setLocation [expr { int([lindex $driver 1]) }] [expr { int([lindex $driver 2]) }]
    $buffer setPlacementStatus PLACED
  }
  puts [format "Scan chain %d: %d flops" $chain $position]
}

# CHAIN ORDER FILE
if { [info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) ne "" } {
  set chains_file $::env(SCAN_CHAINS)
} else {
  set chains_file $::env(LEVEL_BUILD)/scan/chains.txt
}
file mkdir [file dirname $chains_file]
set handle [open $chains_file w]
puts $handle "chain position instance inverted"
foreach row $rows {
  puts $handle [join $row " "]
}
close $handle
