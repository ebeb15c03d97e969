# DESIGN
source [file join [file dirname [info script]] read_design.tcl]

# CONSTRAINTS
# The SDC takes its mode from SIGNOFF_MODE, and once the tree is built its port budgets count from the mean clock
# arrival, so clock_tree_built is set before it is read.
set ::clock_tree_built $::env(CLOCK_TREE)

require_files $::env(SDC)
read_sdc $::env(SDC)
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# PATHS
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1

# SLACK
set setup_worst [worst_slack -max]
set setup_total [total_negative_slack -max]
set hold_worst [worst_slack -min]
set hold_total [total_negative_slack -min]
set unannotated [unannotated_nets [expr { !$::clock_tree_built }]]

# An unconstrained design reports an infinite slack, which must not pass
set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
if { abs($setup_worst) > 1e20 || abs($hold_worst) > 1e20 } {
  error "no constrained paths in mode $mode at corner $corner"
}

# SCAN ENABLE
# In shift mode scan_en is free, and its paths to the scan flops, the clock gates and the tiles must be timed. A
# port held by case analysis starts no path, while its slack property still reads a number.
if { $mode eq "shift" } {
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1]
    if { [llength $paths] == 0 } {
      error "scan_en starts no $kind path in mode $mode at corner $corner"
    }
    set scan_$kind [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
  }
  puts [format "scan_en setup worst %.1f, hold worst %.1f" $scan_setup $scan_hold]
}

# CLOCK GATES
# Each gate's enable is judged by the gate's own setup and hold checks at its enable pin.
set gate_pins {}
foreach gate [get_cells -hierarchical -quiet * -filter "ref_name =~ ICG*"] {
  lappend gate_pins [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
}
if { [llength $gate_pins] == 0 } {
  error "no clock gate enable found"
}
set gate_setup 1e30
set gate_hold 1e30
foreach pin $gate_pins {
  foreach {kind property} {setup slack_max hold slack_min} {
    set slack [get_property $pin $property]
    if { [string is double -strict $slack] } {
      set gate_$kind [expr { min([set gate_$kind], $slack) }]
    }
  }
}
if { abs($gate_setup) > 1e20 || abs($gate_hold) > 1e20 } {
  error "clock gate enables are not timed in mode $mode at corner $corner"
}
puts [format "clock gates %d, enable setup worst %.1f, hold worst %.1f" [llength $gate_pins] $gate_setup $gate_hold]

set failed [expr { $setup_worst < 0 || $hold_worst < 0 || $gate_setup < 0 || $gate_hold < 0 || $unannotated > 0 }]
puts [format "flat %-5s %-4s setup worst %+8.1f TNS %10.1f  hold worst %+7.1f TNS %8.1f  unannotated %d  %s" \
  $mode $corner $setup_worst $setup_total $hold_worst $hold_total $unannotated \
  [expr { $failed ? "FAIL" : "PASS" }]]
exit $failed
