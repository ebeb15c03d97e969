# DESIGN
source [file join [file dirname [info script]] read_design.tcl]

# CONSTRAINTS
# A handed-off SDC must stand alone, so it may source no other file
if { $::env(STANDALONE) } {
  rename ::source ::project_source
  proc ::source { args } {
    error "the constraints source [lindex $args end]"
  }
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
require_files $::env(SDC)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PORT SLACKS
# The worst setup and hold slack through each port that is not a clock source, in ps, or - where none is timed
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
proc slack_text { value } {
  if { ![string is double -strict $value] || abs($value) > 1e20 } {
    return -
  }
  return [format %.2f $value]
}
set table [open $::env(OUT) w]
puts $table "port\tsetup_ps\thold_ps"
set timed 0
foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
  if { $port in $clock_ports } {
    continue
  }
  set setup [slack_text [get_property [get_ports $port] slack_max]]
  set hold [slack_text [get_property [get_ports $port] slack_min]]
  if { $setup ne "-" } {
    incr timed
  }
  puts $table "$port\t$setup\t$hold"
}
close $table
puts "$::env(SIGNOFF_MODE) $::env(CORNER): $timed ports timed"
