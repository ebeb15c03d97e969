# CLOCK INPUT BUFFER
# The tree builder may put its root buffer in the middle of the sinks, far
# from the clk pin (72 um in the release 1.2 candidate). The pin then drives
# that wire itself, and the tile's insertion depends on what drives the pin:
# 12 ps less behind the top's pin buffer than behind sign-off's port driver,
# which put the top's registers after the tiles'. A buffer at the pin drives
# the wire instead, so the tile sees the same clock from either.
set block [ord::get_db_block]
set clock_bterm [$block findBTerm clk]
if { $clock_bterm eq "NULL" } {
  error "clock_input.tcl: no port clk"
}
set clock_net [$clock_bterm getNet]
set loads [$clock_net getITerms]
if { [llength $loads] != 1 } {
  error "clock_input.tcl: port clk drives [llength $loads] pins, not the tree's root alone"
}

set pin_box [$clock_bterm getBBox]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set x [ord::dbu_to_microns [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]]
set y [expr { $core_top - 2 * $row_height }]
insert_buffer -buffer_cell $::env(CLOCK_INPUT_BUFFER) -net clk -location [list $x $y] \
  -buffer_name clk_input -net_name clk_input_net
puts [format "clock input: %s at %.1f %.1f drives %s" $::env(CLOCK_INPUT_BUFFER) $x $y \
  [[[lindex $loads 0] getInst] getName]]

source [file join [file dirname [info script]] .. common cts_repair.tcl]
