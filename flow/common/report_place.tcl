# SLOW CORNER ONLY
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(IN_ODB)
read_sdc $::env(IN_SDC)
source $::env(WIRE_RC)
estimate_parasitics -placement

# TIMING
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 1
report_design_area

# CELLS
set block [ord::get_db_block]
set counts [dict create scan 0 gates 0 cells 0 taps 0 slvt 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [$inst isBlock] } {
    continue
  }
  dict incr counts cells
  if { [string match SDF* $master] } {
    dict incr counts scan
  } elseif { [string match ICG* $master] } {
    dict incr counts gates
  } elseif { [string match TAPCELL* $master] } {
    dict incr counts taps
  }
  if { [string match *_ASAP7_75t_SL $master] } {
    dict incr counts slvt
  }
}
puts [format "cells %d" [dict get $counts cells]]
puts [format "taps %d" [dict get $counts taps]]
puts [format "scan_flops %d" [dict get $counts scan]]
puts [format "clock_gates %d" [dict get $counts gates]]
puts [format "slvt_share %.1f%%" [expr { 100.0 * [dict get $counts slvt] / [dict get $counts cells] }]]
puts [format "wns %.1f" [expr { min(0.0, [worst_slack -max]) }]]
puts [format "tns %.1f" [total_negative_slack -max]]
puts [format "worst_slack %.1f" [worst_slack -max]]
