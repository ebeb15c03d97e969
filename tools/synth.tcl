set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
set_thread_count $::env(SYNTH_THREADS)
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
flow_source $::env(SYNTH_WIRE_RC)

set_tie_cells -per_port -high $::env(SYNTH_TIE_HIGH) -low $::env(SYNTH_TIE_LOW)
set_port_buffer $::env(SYNTH_PORT_BUFFER)

# DESIGN
# At the top, head_tile is a cell of the tile's timing view.
read_rtl -top $top -ignore_assertions {*}$::env(SYNTH_FILES)

# REGISTERS
# Registers that are constant or equal from reset on stay, so that the
# sign-off's register check and the equivalence check can pair them with the
# RTL by name and polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names -keep_macros

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# BUILD
synthesize -effort $::env(SYNTH_EFFORT)

# RESULTS
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 5 > $out/timing.txt
report_memories > $out/memories.txt

set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  switch -glob -- $master {
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
    *_ASAP7_75t_SL { dict incr counts SLVT }
    default { dict incr counts other }
  }
}
set total [expr { [dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT] }]
set report [open $out/vt.txt w]
dict for { vt count } $counts {
  puts $report [format "%-6s %7d" $vt $count]
}
puts $report [format "%-6s %7d" cells $total]
puts $report [format "%-6s %7.1f%%" slvt [expr { $total ? 100.0 * [dict get $counts SLVT] / $total : 0 }]]
close $report
