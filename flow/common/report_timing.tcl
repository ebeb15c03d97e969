# SLACK AT EACH CORNER
foreach corner $::env(CORNERS) {
  puts [format "corner %s setup_slack %.1f setup_tns %.1f hold_slack %.1f hold_tns %.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# CLOCK AND AREA
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_design_area
