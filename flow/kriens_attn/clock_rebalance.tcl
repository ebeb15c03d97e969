# CLOCK BALANCE ON GLOBAL ROUTES
# On placement estimates the hub's branches stood within 10 ps of the tile
# sinks' mean, but once routed they spread from 13 ps early to 18 ps late
# (run R8): the trunk to the tile pins came 14 ps earlier on its M6 and M7
# wires than estimated, and each gated branch moved by its own wires. The
# design is therefore routed globally once here, the branches are brought
# level again on those wires, and the stage's own global route and repairs
# follow on the balanced tree.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_balance.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

source [file join [file dirname [info script]] clock_branches.tcl]
balance_keep 0
balance_clock global_routing clk_delay_route_
balance_keep 1

# The balance turned the derates off; the constraints bring them back.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
