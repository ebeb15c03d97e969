# FULL ROUTE OF THE REPAIRED NETLIST
# The repairs after global routing added about 25,000 buffers while they
# also cured nets against crosstalk, and the incremental routes of their
# nets left hundreds of tracks of overflow where the first full route had
# left a few (runs F5 to F8). Without that cure they add 3 buffers and
# about 2,800 hold buffers (run R12). Routed again as a whole, the repaired
# netlist spreads as the first route did, and detailed routing starts from
# that route.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
write_guides $::env(RESULTS_DIR)/route_final.guide
estimate_parasitics -global_routing

source $::env(DESIGN_DIR)/../common/report_timing.tcl
