read_db $::env(IN_ODB)

# PHYSICAL-ONLY CELLS
# Taps, fill and decap have no signal pin. Ties, macros and tiles keep theirs.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if { [$term getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}

set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] in $physical } {
    incr removed
  }
}
puts "physical-only instances: $removed of [llength [[ord::get_db_block] getInsts]]"
if { $removed == 0 } {
  error "no tap, fill or decap instance found in $::env(IN_ODB)"
}

# NETLISTS
write_verilog -include_pwr_gnd $::env(OUT_FULL)
write_verilog -remove_cells $physical $::env(OUT_SIM)
