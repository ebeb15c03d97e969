# LAYOUT
foreach lef $::env(LEFS) {
  read_lef $lef
}
if { [info exists ::env(IN_DEF)] } {
  read_def $::env(IN_DEF)
} else {
  read_verilog $::env(IN_NETLIST)
  link_design $::env(TOP)
}

# COUNT
# Standard cells are the instances of CORE masters, less taps, fill, decaps and tie cells. Blocks and macros have
# other classes and stay out.
set left_out {CORE_WELLTAP CORE_SPACER CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}
set counts [dict create cells 0 slvt 0 other_classes 0]
foreach type $left_out {
  dict set counts $type 0
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { $type in $left_out } {
    dict incr counts $type
  } elseif { ![string match CORE* $type] } {
    dict incr counts other_classes
  } else {
    dict incr counts cells
    if { [string match *_SL [$master getName]] } {
      dict incr counts slvt
    }
  }
}

# VERDICT
set cells [dict get $counts cells]
set slvt [dict get $counts slvt]
if { $cells == 0 } {
  error "no standard cells in $::env(LEVEL)"
}
set share [expr { 100.0 * $slvt / $cells }]
set failed [expr { $share > $::env(MAX_SHARE) }]

puts [format "%-28s %7d" "standard cells counted" $cells]
puts [format "%-28s %7d" "SLVT cells (master *_SL)" $slvt]
puts [format "%-28s %7d" "taps left out" [dict get $counts CORE_WELLTAP]]
puts [format "%-28s %7d" "fill and decaps left out" [dict get $counts CORE_SPACER]]
puts [format "%-28s %7d" "tie cells left out" [expr { [dict get $counts CORE_TIEHIGH] + [dict get $counts CORE_TIELOW] }]]
puts [format "%-28s %7d" "antenna cells left out" [dict get $counts CORE_ANTENNACELL]]
puts [format "%-28s %7d" "blocks and macros left out" [dict get $counts other_classes]]
puts [format "slvt %s %.1f%% limit %.1f%% %s" $::env(LEVEL) $share $::env(MAX_SHARE) [expr { $failed ? "FAIL" : "PASS" }]]
exit $failed
