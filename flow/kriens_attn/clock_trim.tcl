# CLOCK TRIM ON EXTRACTED WIRES
# The balance on the global route only delays early branches, a delay
# buffer at a time, and detailed routing then moves each branch by -5 to
# +17 ps: in the release 1.2 candidate the branches ended from 14 ps early
# to 12 ps late. Here each hub branch is brought to the tile sinks' mean,
# and each tile pin to the latest of them, through its delay buffers, its
# clock gate or tap, and the buffers that its root alone drives.
source [file join [file dirname [info script]] clock_branches.tcl]
source [file join [file dirname [info script]] .. common clock_trim.tcl]
trim_extract

set ::balance_parasitics extracted
balance_find_branches
balance_keep 0

proc trim_pin_arrival { iterm } {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

set tolerance $::env(CLOCK_TRIM_TOLERANCE)
set ::trim_count 0
set before [balance_report "on extracted wires before the trim"]

# TILE PINS
# The earlier tile pins wait for the latest by their pin buffers.
set tile_pins {}
foreach tile {0 1 2 3} {
  lappend tile_pins [[balance_inst u_tile$tile] findITerm clk]
}
set latest [tcl::mathfunc::max {*}[lmap iterm $tile_pins { trim_pin_arrival $iterm }]]
foreach tile {0 1 2 3} iterm $tile_pins {
  trim_toward [list [balance_inst clk_tile_pin_$tile]] [list trim_pin_arrival $iterm] $latest $tolerance
}
puts [format "clock trim: tile pins at %s ps" [join [lmap iterm $tile_pins { format %.1f [trim_pin_arrival $iterm] }] " "]]

# HUB BRANCHES
set target [lindex [balance_measure] 0]
foreach root $::hub_roots sinks $::hub_sinks {
  trim_toward [trim_chain $root] [list balance_mean $sinks] $target $tolerance
}

set offsets [balance_report "on extracted wires after $::trim_count swaps"]
foreach root $::hub_roots offset $offsets was $before sinks $::hub_sinks {
  puts [format "  %-48s %5d sinks  early by %6.1f ps, was %6.1f" [$root getName] [llength $sinks] $offset $was]
}
balance_keep 1

# pclk's gated and free registers, for the log
source [file join [file dirname [info script]] pclk_gates.tcl]
pclk_report "on extracted wires"
