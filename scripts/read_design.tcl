# MESSAGES
# The kit's Liberty files repeat one harmless warning on output pins thousands of times
suppress_msg 1212

# INPUTS
proc require_files { names } {
  foreach name $names {
    if { ![file readable $name] } {
      error "missing input $name"
    }
  }
}

# LIBRARIES
require_files $::env(LIBS)
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# NETLISTS
# Blocks come first. A module that no netlist defines stops the link instead of becoming a black box.
require_files $::env(NETLISTS)
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design -no_black_boxes $::env(TOP)

# PARASITICS
# An entry is a file for the top level, or INSTANCE=FILE for a block
foreach entry $::env(SPEFS) {
  if { [regexp {^([^=]+)=(.+)$} $entry -> instance spef] } {
    set cell [get_cells -quiet $instance]
    if { [llength $cell] != 1 || ![get_property $cell is_hierarchical] } {
      error "$instance is not a block instance of $::env(TOP)"
    }
    require_files $spef
    read_spef -path $instance $spef
  } else {
    require_files $entry
    read_spef $entry
  }
}

# Returns the number of loaded nets without parasitics, and prints the first of them.
# Clock nets may go without while the clocks are ideal.
proc unannotated_nets { ideal_clocks } {
  with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  set missing {}
  foreach line [split $text "\n"] {
    if { ![regexp {^\s+(\S+)$} $line -> name] } {
      continue
    }
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" } {
      lappend missing $name
      continue
    }
    if { [$pin is_top_level_port] } {
      set net [sta::find_net $name]
    } else {
      set net [$pin net]
    }
    if { $net eq "NULL" } {
      continue
    }
    set loads 0
    set pins [$net connected_pin_iterator]
    while { [$pins has_next] } {
      if { [[$pins next] is_load] } {
        incr loads
      }
    }
    $pins finish
    if { $loads == 0 || ($ideal_clocks && [sta::is_clock $pin]) } {
      continue
    }
    lappend missing $name
  }
  foreach name [lrange $missing 0 9] {
    puts "no parasitics on the net of $name"
  }
  return [llength $missing]
}
