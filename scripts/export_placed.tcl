# MESSAGES
# The kit's Liberty files repeat one harmless warning on output pins thousands of times
suppress_message STA 1212

# LAYOUT
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(IN_DEF)
read_sdc $::env(IN_SDC)
source $::env(WIRE_RC)

# NETLIST
# Taps and fill have no timing view, so they stay out of the netlist.
set physical {}
foreach master [concat {*}[lmap lib [[ord::get_db] getLibs] { $lib getMasters }]] {
  if { [$master getType] in {CORE_WELLTAP CORE_SPACER} } {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(OUT_NETLIST)

# PARASITICS
# The estimate leaves ideal clock nets out, so the clocks are propagated first
set_propagated_clock [all_clocks]
estimate_parasitics -placement -spef_file $::env(OUT_SPEF)
