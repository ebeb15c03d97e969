# PCLK CLOCK GATES
# The tree builder hangs pclk's clock gates on its leaves, which puts the
# registers behind them a whole second tree after the others. Each gate is
# moved up to the net that the tree's root buffer drives, and whichever side
# then comes first waits by delay buffers ahead of its roots, until the
# means of the gated and the free registers are within the tolerance. Uses
# the procedures of clock_branches.tcl.

# The net below the buffer that the pclk port alone drives
proc pclk_root_net {} {
  set port_net [[[balance_block] findBTerm pclk] getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 || ![balance_follows [[lindex $loads 0] getInst]] } {
    error "pclk_gates.tcl: the pclk port drives [llength $loads] pins, not one root buffer"
  }
  return [[balance_output [[lindex $loads 0] getInst]] getNet]
}

# Clock gates anywhere on pclk's tree
proc pclk_find_gates { net } {
  set gates {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match ICG* [[$inst getMaster] getName]] } {
        lappend gates $inst
      } elseif { [balance_follows $inst] } {
        lappend queue [[balance_output $inst] getNet]
      }
    }
  }
  return $gates
}

# The root net's loads split into those with a clock gate at or below them
# and the free ones, each with its registers and macro clock pins
proc pclk_branches { root_net } {
  set ::pclk_gated_roots {}
  set ::pclk_free_roots {}
  foreach iterm [$root_net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend ::pclk_gated_roots $inst
    } elseif { ![balance_follows $inst] } {
      error "pclk_gates.tcl: [$inst getName] hangs on pclk's root net"
    } elseif { [llength [pclk_find_gates [[balance_output $inst] getNet]]] > 0 } {
      lappend ::pclk_gated_roots $inst
    } else {
      lappend ::pclk_free_roots $inst
    }
  }
  set ::pclk_gated_sinks {}
  foreach gate [pclk_find_gates $root_net] {
    lappend ::pclk_gated_sinks {*}[balance_sinks [[balance_output $gate] getNet]]
  }
  set ::pclk_free_sinks {}
  foreach root $::pclk_free_roots {
    lappend ::pclk_free_sinks {*}[balance_sinks [[balance_output $root] getNet]]
  }
}

# How much later the gated registers come than the free ones, on average
proc pclk_offset { label } {
  set gated [balance_mean $::pclk_gated_sinks]
  set free [balance_mean $::pclk_free_sinks]
  puts [format "pclk gates %s: %d gated sinks at %.1f ps, %d free sinks at %.1f ps" $label \
    [llength $::pclk_gated_sinks] $gated [llength $::pclk_free_sinks] $free]
  return [expr { $gated - $free }]
}

proc pclk_balance {} {
  set root_net [pclk_root_net]
  set gates [pclk_find_gates $root_net]
  if { [llength $gates] == 0 } {
    error "pclk_gates.tcl: no clock gate on pclk"
  }

  # MOVE THE GATES
  foreach gate $gates {
    set clock_pin [balance_input $gate]
    set leaf_net [$clock_pin getNet]
    if { $leaf_net eq $root_net } {
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $root_net
    set leaf_loads 0
    foreach iterm [$leaf_net getITerms] {
      if { [$iterm isInputSignal] } {
        incr leaf_loads
      }
    }
    # A leaf buffer that fed only the gate goes with its net
    if { $leaf_loads == 0 } {
      set driver [$leaf_net getFirstOutput]
      if { $driver ne "NULL" } {
        odb::dbInst_destroy [$driver getInst]
      }
      odb::dbNet_destroy $leaf_net
    }
  }
  pclk_branches $root_net

  # LEVEL THE SIDES
  set ::balance_parasitics placement
  set ::balance_prefix clk_delay_pclk_
  set ::balance_count 0
  set tolerance [expr { $::env(CLOCK_BALANCE_TOLERANCE) }]
  estimate_parasitics -placement
  set offset [pclk_offset "moved to the root net"]
  for { set round 0 } { $round < 8 && abs($offset) > $tolerance / 2.0 } { incr round } {
    if { $offset > 0 } {
      balance_round $::pclk_free_roots
    } else {
      balance_round $::pclk_gated_roots
    }
    estimate_parasitics -placement
    set offset [pclk_offset "with $::balance_count delay buffers"]
  }
  if { abs($offset) > $tolerance } {
    error [format "pclk_gates.tcl: gated and free pclk registers stay %.1f ps apart" $offset]
  }
}

proc pclk_report { label } {
  pclk_branches [pclk_root_net]
  return [pclk_offset $label]
}
