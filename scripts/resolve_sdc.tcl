# DESIGN
# The routed database, so that the macros are known as sign-off knows them
suppress_msg 1212
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(IN_ODB)
read_spef $::env(IN_SPEF)

# CONSTRAINTS
# One corner, as sign-off reads it
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# CLOCK ARRIVALS
# For each clock the mean arrival and the pin that at_mean_arrival takes at this corner, and the arrival at every
# rising-edge register outside the macros, midway between early and late, in ps
set table [open $::env(OUT) w]
puts $table "mode\tcorner\tclock\tpin\tarrival_ps\tkind"
foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
  set words [at_mean_arrival $clock]
  if { [llength $words] != 4 || [lindex $words 2] ne "-reference_pin" } {
    error "clock $clock has no reference pin: the tree must be built"
  }
  set mean [mean_clock_arrival $clock]
  puts $table [join [list $::SIGNOFF_MODE $::env(CORNER) $clock - [format %.3f $mean] mean] "\t"]
  puts $table [join [list $::SIGNOFF_MODE $::env(CORNER) $clock [get_full_name [lindex $words 3]] - pick] "\t"]
  set rise [lindex [[get_clocks $clock] waveform] 0]
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if { [get_property [get_cells -of_objects $pin] is_macro] } {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { ![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20 } {
      continue
    }
    puts $table [join [list $::SIGNOFF_MODE $::env(CORNER) $clock [get_full_name $pin] \
      [format %.3f [expr { ($early + $late) / 2 - $rise }]] register] "\t"]
    incr count
  }
  if { $count == 0 } {
    error "no register of $clock has an arrival"
  }
  puts [format "%s %s %s: mean %.1f ps over %d registers, at_mean_arrival takes %s" $::SIGNOFF_MODE $::env(CORNER) \
    $clock $mean $count [get_full_name [lindex $words 3]]]
}
close $table
