# DESIGN
source [file join [file dirname [info script]] read_design.tcl]

# CONSTRAINTS
set ::clock_tree_built 1
require_files $::env(SDC)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The budget sets its own on-chip variation, in place of the SDC's derates
set ocv $::env(OCV)
set_timing_derate -early -cell_delay [expr { 1.0 - $ocv }]
set_timing_derate -late -cell_delay [expr { 1.0 + $ocv }]
set_timing_derate -early -net_delay [expr { 1.0 - $ocv }]
set_timing_derate -late -net_delay [expr { 1.0 + $ocv }]

# SINKS
# Every flop and macro clock pin of the clock, at its rising edge. A clock gate or divider drives a clock of its own
# and is part of the tree, not a sink.
set clock [lindex [get_clocks -quiet $::env(CLOCK)] 0]
if { $clock eq "" } {
  error "no clock $::env(CLOCK)"
}
set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
set sinks {}
set macro_pins 0
foreach pin [all_registers -clock $clock -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set drives_clock 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if { [sta::is_clock $output] } {
      set drives_clock 1
    }
  }
  if { $drives_clock } {
    continue
  }
  if { [get_property $cell is_memory] || [get_property $cell is_macro] } {
    incr macro_pins
  }
  lappend sinks $pin
}
if { [llength $sinks] == 0 } {
  error "no register or macro clock pin on clock $::env(CLOCK)"
}

# ARRIVALS
# The latest arrival is the late one, derated up, and the earliest the early one, derated down
set latest -1e30
set earliest 1e30
set unclocked {}
foreach pin $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { ![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20 } {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if { $late - $edge > $latest } {
    set latest [expr { $late - $edge }]
    set latest_pin [get_full_name $pin]
  }
  if { $early - $edge < $earliest } {
    set earliest [expr { $early - $edge }]
    set earliest_pin [get_full_name $pin]
  }
}
foreach name [lrange $unclocked 0 9] {
  puts "no clock arrival at $name"
}
set skew [expr { $latest - $earliest }]

# TIMER'S SKEW
# report_clock_skew counts launch and capture of the timed paths, with the setup uncertainty and the common path
# credit included, and a clock gate's enable check counts as a capture at the gate, a tree's depth ahead of its
# registers. It is printed for information; the gates' enables are judged by their own checks in the flat timing.
# Its -clocks option fails in this build, so the clock's section is taken from the full report.
with_output_to_variable text {
  report_clock_skew -setup -digits 1
}
puts $text
set section [string first "Clock $::env(CLOCK)\n" $text]
set text [string range $text $section [string first "setup skew" $text $section]+10]
if { $section < 0
     || ![regexp {(-?[0-9.]+)\s+source latency\s+(\S+)} $text -> source_latency source_pin]
     || ![regexp {(-?[0-9.]+)\s+target latency\s+(\S+)} $text -> target_latency target_pin]
     || ![regexp {(-?[0-9.]+)\s+clock uncertainty} $text -> uncertainty]
     || ![regexp {(-?[0-9.]+)\s+setup skew} $text -> timer_skew] } {
  error "report_clock_skew gave no skew for $::env(CLOCK)"
}

# PARASITICS
set unannotated [unannotated_nets 0]

# VERDICT
set max_insertion $::env(MAX_INSERTION)
set max_skew $::env(MAX_SKEW)

proc verdict { failed } {
  return [expr { $failed ? "FAIL" : "ok" }]
}

set insertion_failed [expr { $latest > $max_insertion }]
set skew_failed [expr { $skew > $max_skew }]
set failed [expr { $insertion_failed || $skew_failed || [llength $unclocked] > 0 || $unannotated > 0 }]

puts [format "clock %s  %d sinks, %d of them macro pins, OCV %.0f%%" $::env(CLOCK) [llength $sinks] $macro_pins \
  [expr { 100 * $ocv }]]
puts [format "latest arrival    %7.1f ps  limit %5.1f  %-4s at %s" $latest $max_insertion [verdict $insertion_failed] \
  $latest_pin]
puts [format "earliest arrival  %7.1f ps               at %s" $earliest $earliest_pin]
puts [format "skew              %7.1f ps  limit %5.1f  %s" $skew $max_skew [verdict $skew_failed]]
puts [format "timer's skew      %7.1f ps  for information, with %.1f uncertainty, from %s to %s" $timer_skew \
  $uncertainty $source_pin $target_pin]
puts [format "sinks without a clock %d, nets without parasitics %d" [llength $unclocked] $unannotated]
puts "clock budget [expr { $failed ? "FAIL" : "PASS" }]"
exit $failed
