# CLOCK TRIM ON EXTRACTED WIRES
# The balance on the global route only delays early branches, a delay
# buffer at a time, and detailed routing then moves each branch by -5 to
# +17 ps: in the release 1.2 candidate the branches ended from 14 ps early
# to 12 ps late. Here each branch is measured on the extracted wires and
# brought to the tile sinks' mean by a change of threshold voltage in the
# cells that it alone passes through: its delay buffers, its clock gate or
# tap, and the buffers that its root alone drives. The footprint and pins
# stay, so no wire changes.
source [file join [file dirname [info script]] clock_branches.tcl]

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_clock_trim.spef
read_spef $::env(RESULTS_DIR)/5_2_clock_trim.spef

set ::balance_parasitics extracted
balance_find_branches
balance_keep 0

# THRESHOLD STEPS
# From fast to slow
set ::trim_flavours {SL L R}

proc trim_swap { inst step } {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour] } {
    return ""
  }
  set index [expr { [lsearch $::trim_flavours $flavour] + $step }]
  if { $index < 0 || $index >= [llength $::trim_flavours] } {
    return ""
  }
  return $stem[lindex $::trim_flavours $index]
}

proc trim_replace { inst master } {
  replace_cell [sta::db_to_sta_inst $inst] [get_lib_cells */$master]
}

# Cells of a branch's own path: delay buffers above its root, the root, and
# buffers below it while a net has a single load
proc trim_chain { root } {
  set chain [list $root]
  set inst $root
  while { 1 } {
    set driver ""
    foreach iterm [[[balance_input $inst] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![string match clk_delay* [$driver getName]] } {
      break
    }
    set inst $driver
    lappend chain $inst
  }
  set inst $root
  while { 1 } {
    set loads {}
    foreach iterm [[[balance_output $inst] getNet] getITerms] {
      if { ![$iterm isOutputSignal] } {
        lappend loads [$iterm getInst]
      }
    }
    if { [llength $loads] != 1 || ![regexp {^(BUF|INV)} [[[lindex $loads 0] getMaster] getName]] } {
      break
    }
    set inst [lindex $loads 0]
    lappend chain $inst
  }
  return $chain
}

# Takes single steps while one brings the measure closer to the goal
proc trim_toward { chain measure goal tolerance } {
  for { set move 0 } { $move < 8 } { incr move } {
    set error [expr { $goal - [{*}$measure] }]
    if { abs($error) <= $tolerance } {
      return
    }
    set step [expr { $error > 0 ? 1 : -1 }]
    set best ""
    set best_error [expr { abs($error) - 0.5 }]
    foreach inst $chain {
      set master [trim_swap $inst $step]
      if { $master eq "" } {
        continue
      }
      set before [[$inst getMaster] getName]
      trim_replace $inst $master
      set trial [expr { abs($goal - [{*}$measure]) }]
      trim_replace $inst $before
      if { $trial < $best_error } {
        set best [list $inst $master]
        set best_error $trial
      }
    }
    if { $best eq "" } {
      return
    }
    trim_replace {*}$best
    incr ::trim_count
  }
}

proc trim_pin_arrival { iterm } {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

set tolerance $::env(CLOCK_TRIM_TOLERANCE)
set ::trim_count 0
set before [balance_report "on extracted wires before the trim"]

# TILE PINS
# The earlier tile pins wait for the latest by their pin buffers.
set tile_pins {}
foreach tile {0 1 2 3} {
  lappend tile_pins [[balance_inst u_tile$tile] findITerm clk]
}
set latest [tcl::mathfunc::max {*}[lmap iterm $tile_pins { trim_pin_arrival $iterm }]]
foreach tile {0 1 2 3} iterm $tile_pins {
  trim_toward [list [balance_inst clk_tile_pin_$tile]] [list trim_pin_arrival $iterm] $latest $tolerance
}
puts [format "clock trim: tile pins at %s ps" [join [lmap iterm $tile_pins { format %.1f [trim_pin_arrival $iterm] }] " "]]

# HUB BRANCHES
set target [lindex [balance_measure] 0]
foreach root $::hub_roots sinks $::hub_sinks {
  trim_toward [trim_chain $root] [list balance_mean $sinks] $target $tolerance
}

set offsets [balance_report "on extracted wires after $::trim_count swaps"]
foreach root $::hub_roots offset $offsets was $before sinks $::hub_sinks {
  puts [format "  %-48s %5d sinks  early by %6.1f ps, was %6.1f" [$root getName] [llength $sinks] $offset $was]
}
balance_keep 1
