set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set middle [expr { $die_width / 2.0 }]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set tile_height [ord::dbu_to_microns [[[ord::get_db] findMaster head_tile] getHeight]]
set hub_bottom [expr { $core_bottom + $tile_height + $::env(MACRO_HALO) }]

proc ports_like { block patterns } {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# CLOCK AT THE NORTH-EAST CORNER
place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location [list [expr { $die_width - 2.0 }] $die_height] \
  -force_to_die_boundary

# INTERFACES
# Both NPU links on the west edge: ingress along the west strip, beside the
# tile row that its K/V rows go to, and egress along the hub, nearer the
# query store that it reads. The core reset sits with the ingress ports
# because its raw path gates npu_in_ready and npu_out_valid within one
# period. APB on the north edge west of the middle, scan east of it.
set_io_pin_constraint -pin_names [ports_like $block {npu_in_* rst_n}] \
  -region left:[format "%.3f-%.3f" 2.0 $hub_bottom]
set_io_pin_constraint -pin_names [ports_like $block {npu_out_*}] \
  -region left:[format "%.3f-%.3f" $hub_bottom [expr { $die_height - 2.0 }]]
# With the pairs spread over the tile row, the north edge west of the store
# is the only stretch with room below it for the APB registers.
set apb_end $middle
if { $::env(STORE_PLACE) ne "row" } {
  foreach inst [$block getInsts] {
    if { [string match BLOCK* [[$inst getMaster] getType]] && [[$inst getMaster] getName] ne "head_tile" } {
      set apb_end [expr { min($apb_end, [ord::dbu_to_microns [[$inst getBBox] xMin]] - 2.0) }]
    }
  }
}
set_io_pin_constraint -pin_names [ports_like $block {apb_* pclk presetn}] \
  -region top:[format "%.3f-%.3f" 2.0 $apb_end]
set_io_pin_constraint -pin_names [ports_like $block {scan_*}] \
  -region top:[format "%.3f-%.3f" $middle [expr { $die_width - 10.0 }]]
