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

set failed [expr { $setup_worst < 0 || $hold_worst < 0 || $unannotated > 0 }]
puts [format "flat %-5s %-4s setup WNS %8.1f TNS %10.1f  hold worst %7.1f TNS %8.1f  unannotated %d  %s" \
  $mode $corner [expr { min(0.0, $setup_worst) }] $setup_total $hold_worst $hold_total $unannotated \
  [expr { $failed ? "FAIL" : "PASS" }]]
exit $failed
