set block [ord::get_db_block]
set die [$block getDieArea]
set middle [ord::dbu_to_microns [expr { ([$die xMin] + [$die xMax]) / 2 }]]
set north [ord::dbu_to_microns [$die yMax]]

# CLOCK IN THE MIDDLE OF THE NORTH EDGE
place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location [list $middle $north] -force_to_die_boundary

# OTHER SIGNALS ON THE NORTH EDGE
set signals {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni { POWER GROUND } && [$bterm getName] ne "clk" } {
    lappend signals [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $signals -region top:*
