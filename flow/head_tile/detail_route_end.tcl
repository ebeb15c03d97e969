# AFTER DETAILED ROUTING
# The clock gates' branches are trimmed on the extracted wires, and timing
# is then repaired on the trimmed tree.
source [file join [file dirname [info script]] clock_trim.tcl]
source [file join [file dirname [info script]] .. .. tools route_repair.tcl]
