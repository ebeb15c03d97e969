# CLOCK TRIM ON EXTRACTED WIRES
# The tree builder balances the clock gates' trees against the free branches
# coarsely: in run T12 the registers behind the key gate came 4.5 ps after
# the tile's mean and those behind the softmax row gate 4 ps before it, for
# 24.4 ps of skew against 25. Each gate's branch is brought to the mean of
# all registers through the gate and the buffers that it alone drives.
source [file join [file dirname [info script]] .. common clock_trim.tcl]
trim_extract

set block [ord::get_db_block]
set registers {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if { ![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] } {
    lappend registers [$block findITerm [get_full_name $pin]]
  }
}
set target [trim_mean $registers]

set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst [trim_sinks [[trim_output $inst] getNet]]
  }
}

set tolerance $::env(CLOCK_TRIM_TOLERANCE)
set ::trim_count 0
set before {}
foreach { gate sinks } $gates {
  lappend before [expr { $target - [trim_mean $sinks] }]
  trim_toward [trim_chain $gate] [list trim_mean $sinks] $target $tolerance
}

puts [format "clock trim: registers' mean %.1f ps, %d swaps" $target $::trim_count]
foreach { gate sinks } $gates was $before {
  puts [format "  %-40s %5d sinks  early by %6.1f ps, was %6.1f" [$gate getName] [llength $sinks] \
    [expr { $target - [trim_mean $sinks] }] $was]
}
