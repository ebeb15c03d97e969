# CONSTRAINTS
# The port budgets' reference register is chosen again on the routed tree.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# TIMING ON EXTRACTED WIRES
# Hold at the fast corner lost about 5 ps between the global routes and
# extraction, so setup and hold are repaired once more on the routed wires.
repair_routed_timing \
  -hold_margin $::env(ROUTE_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
source [file join [file dirname [info script]] .. flow common report_timing.tcl]
