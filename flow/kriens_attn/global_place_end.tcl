# SPARE CELLS, THEN SCAN CHAINS
source [file join [file dirname [info script]] .. common spares.tcl]
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
