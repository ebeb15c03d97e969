# CLOCK BALANCE ON PLACEMENT ESTIMATES
# Once the tree is built, the hub's branches are brought level with the
# tiles' sinks on placement estimates (clock_branches.tcl), and pclk's
# clock gates level with its other registers (pclk_gates.tcl). The
# constraints are read again afterwards and timing is repaired.
source [file join [file dirname [info script]] clock_branches.tcl]
balance_clock placement clk_delay_
source [file join [file dirname [info script]] pclk_gates.tcl]
pclk_balance
balance_keep 1

# TIMING REPAIR
source [file join [file dirname [info script]] .. common cts_repair.tcl]
