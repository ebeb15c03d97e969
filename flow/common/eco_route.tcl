# METAL-ONLY CHANGE
# The released routed database takes the change's edits on its spare cells.
# Only the nets whose pins changed lose their wires and are routed again.
read_db $::env(IN_ODB)
set block [ord::get_db_block]
lassign $::env(ROUTING_LAYERS) bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer

# EDITS
# The spares and their tie nets are do-not-touch, so they are opened for the
# edits and closed again after them.
proc eco_spares_touchable { flag } {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if { [string match spare_* [$inst getName]] } {
      $inst setDoNotTouch [expr { !$flag }]
    }
  }
  foreach net [$block getNets] {
    if { [string match spare_*_low [$net getName]] } {
      $net setDoNotTouch [expr { !$flag }]
    }
  }
}

global_route -start_incremental
eco_spares_touchable 1
source $::env(ECO_EDITS)
eco_spares_touchable 0
set rewired 0
set released_length 0
foreach name $::eco_nets {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "the change names net $name, which the database lacks"
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    incr released_length [$wire getLength]
    odb::dbWire_destroy $wire
  }
  incr rewired
}
puts "eco: $rewired nets to route"
global_route -end_incremental

# DETAILED ROUTE
# No antenna repair follows, since its diodes would be new cells.
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -output_drc $::env(ECO_DIR)/route_drc.rpt \
  -verbose 1

# WIRE OF THE CHANGED NETS
set length 0
foreach name $::eco_nets {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    incr length [$wire getLength]
  }
}
puts [format "eco: %.1f um of wire on the changed nets, %.1f um before, %+.1f um added" \
  [ord::dbu_to_microns $length] [ord::dbu_to_microns $released_length] \
  [ord::dbu_to_microns [expr { $length - $released_length }]]]
write_db $::env(OUT_ODB)
