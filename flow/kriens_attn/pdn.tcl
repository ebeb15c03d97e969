# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# HUB AND TOP GRID
# The hub's rows get the tile's stack of M1 and M2 rails with M5 and M6
# straps, and M7 straps carry the supply up to M8. M6 is the only horizontal
# layer over the query store, so its straps stand at twice the tile's pitch.
# The tiles' outlines block M1 to M7, so those straps stop at them.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.64 -pitch 21.6 -offset 2.0

# M8 and M9 carry only power and run over the whole die as near-solid
# meshes of the layers' widest straps (2 um) at the spacing that such
# straps need, since the tiles' whole current comes down through them. The
# bump columns stand every 25 um, VDD and VSS in turn, centred on the die,
# and a VDD strap on M9 lies under each VDD column.
set strap_width 1.96
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
set core_left [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set first_column [expr { ($die_width - (floor($die_width / 25.0) - 1) * 25.0) / 2.0 }]
set m9_offset [expr { fmod($first_column - $core_left, 6.0) }]
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing 1.04 -pitch 6.0 -offset 3.0
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing 1.04 -pitch 6.0 -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Default via arrays above M6 break the cut spacing rules of V6 to V8.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# TILE GRID
# The tiles bring their supply up to M7 pins, and the M8 straps join them.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells {head_tile}
add_pdn_connect -grid tiles -layers {M7 M8} -cut_pitch {0.08 0.08}

# SRAM GRID
# The macros' supply pins are M4 rails across their width. The ranking
# macro is 8.36 um wide, so the hub's M7 straps at 21.6 um miss it or cross
# it once, and its current reached M8 through a few M5 and M6 straps. It
# gets straps of its own on M5 to M7 over its whole area.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128} \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_connect -grid sram -layers {M4 M5}

define_pdn_grid -name rank -voltage_domains CORE -macro -cells {fakeram7_256x32} \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_stripe -grid rank -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid rank -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid rank -layer M7 -width 0.544 -spacing 0.64 -pitch 2.7 -offset 0.5
add_pdn_connect -grid rank -layers {M4 M5}
add_pdn_connect -grid rank -layers {M5 M6}
add_pdn_connect -grid rank -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid rank -layers {M7 M8} -cut_pitch {0.08 0.08}
