# CLOCK TRIM PROCEDURES
# A branch of the clock is brought to a target arrival after detailed
# routing by a change of threshold voltage in the cells that it alone passes
# through. The footprint and pins stay, so no wire changes. Arrivals are
# nominal, at the slow corner, on the extracted wires.

proc trim_extract {} {
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
  foreach kind {-early -late} {
    set_timing_derate $kind -cell_delay 1.0
    set_timing_derate $kind -net_delay 1.0
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_clock_trim.spef
  read_spef $::env(RESULTS_DIR)/5_2_clock_trim.spef
}

proc trim_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} } {
      return $iterm
    }
  }
  error "clock_trim.tcl: [$inst getName] has no clock input"
}

proc trim_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  error "clock_trim.tcl: [$inst getName] has no output"
}

# Register and macro clock pins below a net, through buffers, inverters and
# clock gates
proc trim_sinks { net } {
  set sinks {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]] } {
        set next [[trim_output $inst] getNet]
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

proc trim_mean { iterms } {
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
    error "clock_trim.tcl: no clock arrival at any of [llength $iterms] pins"
  }
  return [expr { $sum / $count }]
}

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
    foreach iterm [[[trim_input $inst] getNet] getITerms] {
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
    foreach iterm [[[trim_output $inst] getNet] getITerms] {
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
