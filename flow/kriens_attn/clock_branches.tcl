# CLOCK BRANCHES
# Procedures that bring the hub's sinks level with the tiles' sinks, whose
# mean arrival is that at the tile clock pins plus the tile's own insertion
# from its pin (TILE_CLOCK_INSERTION). Each hub branch, a quarter tap or a
# clock gate, is measured by the mean arrival at its registers and macro
# clock pins. While a branch is late, both tile branches get a delay buffer;
# then each early branch gets delay buffers until it is within the
# tolerance. Arrivals are nominal, at the slow corner, with the derates off.
# clock_balance.tcl runs this on placement estimates once the tree is built,
# and clock_rebalance.tcl again on the first global route's wires.
# clock_trim.tcl measures the same branches on the extracted wires of the
# detailed route.

proc balance_block {} {
  return [ord::get_db_block]
}

proc balance_follows { inst } {
  # Cells that pass the clock on: buffers, inverters and clock gates
  return [regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]
}

proc balance_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  error "clock_branches.tcl: [$inst getName] has no output"
}

# Register and macro clock pins below a net
proc balance_sinks { net } {
  set sinks {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
        continue
      }
      set inst [$iterm getInst]
      if { [balance_follows $inst] } {
        set next [[balance_output $inst] getNet]
        if { $next ne "NULL" } {
          lappend queue $next
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc balance_mean { iterms } {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
    if { [string is double -strict $arrival] && abs($arrival) < 1e20 } {
      set sum [expr { $sum + $arrival }]
      incr count
    }
  }
  if { $count == 0 } {
    error "clock_branches.tcl: no clock arrival at any of [llength $iterms] sinks"
  }
  return [expr { $sum / $count }]
}

proc balance_inst { name } {
  set inst [[balance_block] findInst $name]
  if { $inst eq "NULL" } {
    error "clock_branches.tcl: no instance $name; clock_trunk.tcl makes it"
  }
  return $inst
}

proc balance_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} } {
      return $iterm
    }
  }
  error "clock_branches.tcl: [$inst getName] has no clock input"
}

# Inserts one delay buffer ahead of a branch's root, at its place
proc balance_delay { root } {
  set box [$root getBBox]
  set x [ord::dbu_to_microns [$box xMin]]
  set y [ord::dbu_to_microns [$box yMin]]
  incr ::balance_count
  set name $::balance_prefix$::balance_count
  insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins [sta::db_to_sta_pin [balance_input $root]] \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net
}

# The hub's branches: each quarter tap and each clock gate, each with the
# sinks below it. The gates hang on the trees of the two gate branches.
proc balance_find_branches {} {
  set ::hub_roots {}
  foreach quarter {0 1 2 3} {
    lappend ::hub_roots [balance_inst clk_hub_tap_$quarter]
  }
  set queue {}
  foreach side {w e} {
    lappend queue [[balance_output [balance_inst clk_gate_$side]] getNet]
  }
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match ICG* [[$inst getMaster] getName]] } {
        lappend ::hub_roots $inst
      } elseif { [balance_follows $inst] } {
        lappend queue [[balance_output $inst] getNet]
      }
    }
  }
  set ::hub_sinks {}
  foreach root $::hub_roots {
    lappend ::hub_sinks [balance_sinks [[balance_output $root] getNet]]
  }
}

# Each branch's offset: how much earlier than the tile sinks its sinks come
proc balance_measure {} {
  if { $::balance_parasitics ne "extracted" } {
    estimate_parasitics -$::balance_parasitics
  }
  set tiles {}
  foreach tile {0 1 2 3} {
    lappend tiles [[balance_inst u_tile$tile] findITerm clk]
  }
  set target [expr { [balance_mean $tiles] + $::env(TILE_CLOCK_INSERTION) }]
  set offsets {}
  foreach sinks $::hub_sinks {
    lappend offsets [expr { $target - [balance_mean $sinks] }]
  }
  return [list $target $offsets]
}

proc balance_report { label } {
  lassign [balance_measure] target offsets
  puts [format "clock balance %s: tile sinks' mean %.1f ps, %d hub branches early by %.1f to %.1f ps" $label \
    $target [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  return $offsets
}

# Delay buffers inserted in one round. On a global route, the round's new and
# moved nets are routed before the next measurement.
proc balance_round { roots } {
  if { $::balance_parasitics eq "global_routing" } {
    global_route -start_incremental
  }
  foreach root $roots {
    balance_delay $root
  }
  if { $::balance_parasitics eq "global_routing" } {
    detailed_placement
    global_route -end_incremental
  }
}

# Balances the hub's branches on the given parasitics (placement or
# global_routing), naming the delay buffers from the prefix.
proc balance_clock { parasitics prefix } {
  set ::balance_parasitics $parasitics
  set ::balance_prefix $prefix
  set ::balance_count 0
  balance_find_branches

  set_timing_derate -early -cell_delay 1.0
  set_timing_derate -late -cell_delay 1.0
  set_timing_derate -early -net_delay 1.0
  set_timing_derate -late -net_delay 1.0

  set tolerance [expr { $::env(CLOCK_BALANCE_TOLERANCE) }]
  set limit 24
  set offsets [balance_report "on $parasitics wires before"]

  # The tile side waits while any hub branch is late, by a buffer on each tile
  # branch, so that the tile pins stay level. Then each hub branch that is
  # early by over half the tolerance waits by its own delay buffers. A buffer
  # is about twice that, and each one loads its neighbours a little, so a
  # branch may end up to twice the tolerance late.
  for { set round 0 } { $round < $limit && [tcl::mathfunc::min {*}$offsets] < -$tolerance } { incr round } {
    balance_round [list [balance_inst clk_tile_w] [balance_inst clk_tile_e]]
    set offsets [lindex [balance_measure] 1]
  }
  for { set round 0 } { $round < $limit } { incr round } {
    set early {}
    foreach root $::hub_roots offset $offsets {
      if { $offset > $tolerance / 2.0 } {
        lappend early $root
      }
    }
    if { [llength $early] == 0 } {
      break
    }
    balance_round $early
    set offsets [lindex [balance_measure] 1]
  }
  set offsets [balance_report "on $parasitics wires with $::balance_count delay buffers"]
  foreach root $::hub_roots offset $offsets sinks $::hub_sinks {
    puts [format "  %-48s %5d sinks  early by %6.1f ps" [$root getName] [llength $sinks] $offset]
  }
  foreach root $::hub_roots offset $offsets {
    if { abs($offset) > 2 * $tolerance } {
      error [format "clock_branches.tcl: branch %s stays %.1f ps off the tile sinks' mean" [$root getName] $offset]
    }
  }
}

# The trunk, its branches and the delay buffers keep their cells and wires
proc balance_keep { keep } {
  foreach inst [[balance_block] getInsts] {
    if { [regexp {^clk_(trunk|tile|hub|delay)_} [$inst getName]] } {
      if { $keep } {
        set_dont_touch [sta::db_to_sta_inst $inst]
      } else {
        unset_dont_touch [sta::db_to_sta_inst $inst]
      }
    }
  }
}
