# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which exists
# only now. SDC_FILE is unset in this stage, so the path comes as LEVEL_SDC.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SPARE FLOPS
# Kept from repair from here on. Set before the tree, do-not-touch would
# have stopped the tree builder at them.
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_*_flop* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source [file join [file dirname [info script]] report_timing.tcl]
