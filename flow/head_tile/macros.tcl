set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_middle [expr { ($core_left + $core_right) / 2.0 }]

proc macros_of { block master_name } {
  set names {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# The lowest pin of a macro lies 48 nm above its edge, closer to the wide
# obstruction of an abutting macro than the 72 nm that M4 asks there. Two M4
# pitches between the stacked macros let the router reach that pin.
proc place_column { block names x orientation bottom } {
  set y $bottom
  foreach name $names {
    set master [[$block findInst $name] getMaster]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set y [expr { $y + [ord::dbu_to_microns [$master getHeight]] + 0.096 }]
  }
}

set bank_macros [macros_of $block fakeram_256x128]
set score_macros [macros_of $block fakeram7_256x32]
set key_macros [lsearch -all -inline -glob $bank_macros $::env(KEY_MACROS)]
set value_macros [lsearch -all -inline -glob $bank_macros $::env(VALUE_MACROS)]

if { [llength $key_macros] != 2 || [llength $value_macros] != 2 || [llength $score_macros] != 2 } {
  error "expected 2 key, 2 value and 2 score macros, found\
    [llength $key_macros], [llength $value_macros] and [llength $score_macros]"
}

# KEY AND VALUE COLUMNS
# Key macros mirrored with pins facing east, value macros with pins facing west
set bank_width [ord::dbu_to_microns [[[$block findInst [lindex $key_macros 0]] getMaster] getWidth]]
place_column $block $key_macros $core_left MY $core_bottom
place_column $block $value_macros [expr { $core_right - $bank_width }] R0 $core_bottom

# SCORE PAIR
# The score macros stand back to back, pins facing the key and value columns.
# Facing each other, they would leave rows too narrow for taps on one side.
set score_width [ord::dbu_to_microns [[[$block findInst [lindex $score_macros 0]] getMaster] getWidth]]
place_macro -macro_name [lindex $score_macros 0] \
  -location [list [expr { $core_middle - $score_width }] $core_bottom] -orientation R0
place_macro -macro_name [lindex $score_macros 1] \
  -location [list $core_middle $core_bottom] -orientation MY

foreach name [concat $key_macros $value_macros $score_macros] {
  [$block findInst $name] setPlacementStatus FIRM
}
