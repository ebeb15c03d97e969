# ONE CORNER, ONE MODE
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(IN_ODB)
read_spef $::env(IN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(IN_SDC)
set_propagated_clock [all_clocks]

# SLACK
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
puts [format "corner %s mode %s setup_slack %.1f setup_tns %.1f hold_slack %.1f hold_tns %.1f" $corner $mode \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 1 -fields {slew capacitance fanout}
report_checks -path_delay min -digits 1
report_check_types -violators -max_slew -max_capacitance -max_fanout -min_pulse_width

# CLOCK
report_clock_latency -digits 1
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1

# MACRO CLOCK PINS
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [sta::is_clock [sta::db_to_sta_pin $iterm]] } {
      puts -nonewline "[$iterm getName] "
      report_arrival [sta::db_to_sta_pin $iterm]
    }
  }
}
