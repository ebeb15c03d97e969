# CLOCK TRUNK
# The clk port stands at the north-east corner. A trunk of buffers runs down
# the hub's east end and west along the channel between the tiles and the
# query store to the central tap, halfway between the two middle tile clock
# pins. From the
# tap, balanced H branches run along that strip: one to a buffer at each
# tile clock pin, one to a tap in each quarter of the hub, and one to the
# hub's clock gates. The tree builder then builds the trees below each hub
# tap, below each gate branch and below every clock gate.
# pclk has no trunk: the tree builder builds its whole tree.
#
# Trunk and branch nets get a rule of double width and spacing, and the
# routers keep non-leaf clock nets on M6 and M7 (MIN_CLK_ROUTING_LAYER).
#
# All instances and nets made here are named clk_trunk*, clk_tile* and
# clk_hub*; clock_balance.tcl finds them by these names.

# Hooks are sourced inside a procedure, so what the procedures below share
# is declared global.
global block db buffer_master buffer_width row_height macro_boxes made_insts made_nets
set block [ord::get_db_block]
set db [ord::get_db]

proc trunk_um { value } {
  return [ord::dbu_to_microns $value]
}

proc trunk_dbu { value } {
  return [ord::microns_to_dbu $value]
}

set buffer_master [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
if { $buffer_master eq "NULL" } {
  error "clock_trunk.tcl: no cell $::env(CLOCK_TRUNK_BUFFER)"
}
set buffer_width [trunk_um [$buffer_master getWidth]]
set row_height [trunk_um [[[lindex [$block getRows] 0] getSite] getHeight]]

# GEOMETRY
set core [$block getCoreArea]
set core_right [trunk_um [$core xMax]]

set clock_bterm [$block findBTerm clk]
if { $clock_bterm eq "NULL" } {
  error "clock_trunk.tcl: no port clk"
}
set clock_net [$clock_bterm getNet]
set port_box [$clock_bterm getBBox]
set port_x [trunk_um [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]]

# Tile clock pins, west to east
set tile_pins {}
foreach name {u_tile0 u_tile1 u_tile2 u_tile3} {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "clock_trunk.tcl: no tile $name"
  }
  set iterm [$inst findITerm clk]
  if { [$iterm getNet] ne $clock_net } {
    error "clock_trunk.tcl: $name/clk is not on the net of port clk"
  }
  set box [$iterm getBBox]
  lappend tile_pins [list $iterm [trunk_um [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [trunk_um [$box yMax]]]
}
set tile_top [lindex [lindex $tile_pins 0] 2]

# Macros of the hub, with their halos, as boxes in microns
set halo $::env(MACRO_HALO)
set macro_boxes {}
set store_bottom 1e9
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match BLOCK* [$master getType]] || [$master getName] eq "head_tile" } {
    continue
  }
  set box [$inst getBBox]
  set x0 [trunk_um [$box xMin]]
  set y0 [trunk_um [$box yMin]]
  set x1 [trunk_um [$box xMax]]
  set y1 [trunk_um [$box yMax]]
  lappend macro_boxes [list [expr { $x0 - $halo }] [expr { $y0 - $halo }] [expr { $x1 + $halo }] [expr { $y1 + $halo }]]
  if { [$master getName] eq "fakeram_256x128" } {
    set store_bottom [expr { min($store_bottom, $y0) }]
  }
}
if { $store_bottom > 1e8 } {
  error "clock_trunk.tcl: no query-store macro"
}

# The branch strip lies between the tiles' halo and the store
set strip_y [expr { ($tile_top + $halo + $store_bottom - $halo) / 2.0 }]
set middle [expr { ([lindex [lindex $tile_pins 1] 1] + [lindex [lindex $tile_pins 2] 1]) / 2.0 }]
set east_x [expr { min($port_x, $core_right - 5.0) }]

proc inside_macro { x y } {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      return 1
    }
  }
  return 0
}

# INSTANCES AND NETS
set made_insts {}
set made_nets {}

proc trunk_buffer { name x y } {
  if { [inside_macro $x $y] } {
    error "clock_trunk.tcl: $name at $x $y lies on a macro"
  }
  set inst [odb::dbInst_create $::block $::buffer_master $name]
  set x0 [expr { $x - $::buffer_width / 2.0 }]
  set y0 [expr { floor($y / $::row_height) * $::row_height }]
  $inst setLocation [trunk_dbu $x0] [trunk_dbu $y0]
  $inst setPlacementStatus PLACED
  lappend ::made_insts $inst
  return $inst
}

proc trunk_net { name } {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  lappend ::made_nets $net
  return $net
}

proc buffer_pin { inst name } {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { $name eq "in" && [$mterm getIoType] eq "INPUT" } {
      return $iterm
    }
    if { $name eq "out" && [$mterm getIoType] eq "OUTPUT" } {
      return $iterm
    }
  }
  error "clock_trunk.tcl: [$inst getName] has no $name pin"
}

# Drives net from inst's output and connects the loads' inputs to it
proc drive { inst net loads } {
  [buffer_pin $inst out] connect $net
  foreach load $loads {
    [buffer_pin $load in] connect $net
  }
}

# TRUNK
# Buffers at most CLOCK_TRUNK_STEP apart from the port down the east end and
# along the branch strip to the central tap
set core_top [trunk_um [$core yMax]]
set path [list [list $east_x [expr { $core_top - $halo }]] [list $east_x $strip_y] [list $middle $strip_y]]
set length 0.0
for { set i 1 } { $i < [llength $path] } { incr i } {
  lassign [lindex $path [expr { $i - 1 }]] xa ya
  lassign [lindex $path $i] xb yb
  set length [expr { $length + abs($xb - $xa) + abs($yb - $ya) }]
}
set stages [expr { int(ceil($length / $::env(CLOCK_TRUNK_STEP))) }]
set step [expr { $length / $stages }]

proc point_along { path distance } {
  for { set i 1 } { $i < [llength $path] } { incr i } {
    lassign [lindex $path [expr { $i - 1 }]] xa ya
    lassign [lindex $path $i] xb yb
    set leg [expr { abs($xb - $xa) + abs($yb - $ya) }]
    if { $distance <= $leg || $i == [llength $path] - 1 } {
      set share [expr { $leg > 0 ? min(1.0, $distance / $leg) : 0.0 }]
      return [list [expr { $xa + $share * ($xb - $xa) }] [expr { $ya + $share * ($yb - $ya) }]]
    }
    set distance [expr { $distance - $leg }]
  }
}

# Sinks of the port's net, before anything moves
set sinks [$clock_net getITerms]

# The first buffer stands at the port; the last is the central tap
set trunk {}
for { set i 0 } { $i <= $stages } { incr i } {
  lassign [point_along $path [expr { $i * $step }]] x y
  lappend trunk [trunk_buffer [format "clk_trunk_%d" $i] $x $y]
}
[buffer_pin [lindex $trunk 0] in] connect $clock_net
for { set i 1 } { $i <= $stages } { incr i } {
  drive [lindex $trunk [expr { $i - 1 }]] [trunk_net [format "clk_trunk_net_%d" $i]] [list [lindex $trunk $i]]
}
set tap [lindex $trunk end]

# TILE BRANCH
# The tap drives a buffer halfway between each pair of tile pins; each of
# those drives a buffer at each of its two tile pins, just above the tile.
set pin_y [expr { $tile_top + $halo + $row_height }]
set tile_leaves {}
set tile_mids {}
foreach { a b } $tile_pins side {w e} {
  lassign $a iterm_a xa
  lassign $b iterm_b xb
  set mid [trunk_buffer clk_tile_$side [expr { ($xa + $xb) / 2.0 }] $strip_y]
  lappend tile_mids $mid
  set leaves {}
  foreach pin [list $a $b] {
    lassign $pin iterm x
    set name [[$iterm getInst] getName]
    set leaf [trunk_buffer clk_tile_pin_[string range $name end end] $x $pin_y]
    $iterm disconnect
    $iterm connect [trunk_net clk_tile_net_[string range $name end end]]
    [buffer_pin $leaf out] connect [$iterm getNet]
    lappend leaves $leaf
  }
  drive $mid [trunk_net clk_tile_net_$side] $leaves
}

# HUB BRANCH
# The hub's sinks fall into four quarters by x, at the tile pins' midpoints.
# Each quarter's tap stands at the middle of its sinks, outside the macros.
set bounds [list [expr { ([lindex [lindex $tile_pins 0] 1] + [lindex [lindex $tile_pins 1] 1]) / 2.0 }] \
  $middle [expr { ([lindex [lindex $tile_pins 2] 1] + [lindex [lindex $tile_pins 3] 1]) / 2.0 }]]
array set quarter_sinks {0 {} 1 {} 2 {} 3 {}}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if { [[$inst getMaster] getName] eq "head_tile" } {
    continue
  }
  set box [$iterm getBBox]
  set x [trunk_um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set quarter 0
  foreach bound $bounds {
    if { $x >= $bound } {
      incr quarter
    }
  }
  lappend quarter_sinks($quarter) $iterm
}

proc free_point { x y } {
  # Moves a point off a macro to the nearest free spot up or down
  for { set d 0.0 } { $d < 120.0 } { set d [expr { $d + 1.0 }] } {
    foreach candidate [list [expr { $y - $d }] [expr { $y + $d }]] {
      if { ![inside_macro $x $candidate] } {
        return [list $x $candidate]
      }
    }
  }
  error "clock_trunk.tcl: no free spot near $x $y"
}

proc centre_of { iterms } {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set sx [expr { $sx + [trunk_um [$box xMin]] }]
    set sy [expr { $sy + [trunk_um [$box yMin]] }]
  }
  return [list [expr { $sx / [llength $iterms] }] [expr { $sy / [llength $iterms] }]]
}

# A clock gate's tree would come a whole tree's depth after the plain
# registers if the gate hung on a quarter's tree, so the gates get branches
# of their own straight from the tap. Each gate moves to the middle of its
# registers first, which keeps its tree short.
array set side_gates {w {} e {}}
set hub_root [trunk_buffer clk_hub_root $middle $strip_y]
set hub_mids {}
set quarter_taps {}
foreach side {w e} quarters {{0 1} {2 3}} mid_x [list [lindex $bounds 0] [lindex $bounds 2]] {
  set mid [trunk_buffer clk_hub_$side $mid_x $strip_y]
  lappend hub_mids $mid
  set taps {}
  foreach quarter $quarters {
    set count [llength $quarter_sinks($quarter)]
    if { $count == 0 } {
      error "clock_trunk.tcl: no hub sink in quarter $quarter"
    }
    lassign [free_point {*}[centre_of $quarter_sinks($quarter)]] x y
    set quarter_tap [trunk_buffer clk_hub_tap_$quarter $x $y]
    set net [trunk_net clk_hub_net_$quarter]
    foreach iterm $quarter_sinks($quarter) {
      $iterm disconnect
      if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
        lappend side_gates($side) [$iterm getInst]
      } else {
        $iterm connect $net
      }
    }
    [buffer_pin $quarter_tap out] connect $net
    lappend taps $quarter_tap
    lappend quarter_taps $quarter_tap
    puts [format "clock trunk: hub quarter %d, %d sinks, tap at %.1f %.1f" $quarter $count $x $y]
  }
  drive $mid [trunk_net clk_hub_net_$side] $taps
}
drive $hub_root [trunk_net clk_hub_net_root] $hub_mids

set gates [concat $side_gates(w) $side_gates(e)]
array set side_gates {w {} e {}}
foreach gate $gates {
  set registers {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [$iterm getInst] ne $gate } {
      lappend registers $iterm
    }
  }
  lassign [free_point {*}[centre_of $registers]] x y
  $gate setLocation [trunk_dbu $x] [trunk_dbu [expr { floor($y / $row_height) * $row_height }]]
  lappend side_gates([expr { $x < $middle ? "w" : "e" }]) $gate
}

set gate_mids {}
foreach side {w e} mid_x [list [lindex $bounds 0] [lindex $bounds 2]] {
  set mid [trunk_buffer clk_gate_$side $mid_x $strip_y]
  lappend gate_mids $mid
  set net [trunk_net clk_gate_net_$side]
  [buffer_pin $mid out] connect $net
  foreach gate $side_gates($side) {
    [$gate findITerm CLK] connect $net
  }
  puts "clock trunk: [llength $side_gates($side)] clock gates on the [dict get {w west e east} $side] gate branch"
}
drive $tap [trunk_net clk_tap_net] [concat $tile_mids [list $hub_root] $gate_mids]

# Nothing but the trunk may stay on the port's net
foreach iterm [$clock_net getITerms] {
  if { [$iterm getInst] ne [lindex $trunk 0] } {
    error "clock_trunk.tcl: [[$iterm getInst] getName] is still on the port's net"
  }
}
puts [format "clock trunk: %d stages over %.1f um, strip at y %.1f" $stages $length $strip_y]

# SUPPLY, RULES, PROTECTION
global_connect
# The nets that end on the tile pins, the clock gates and the registers are
# leaves and keep the default rule.
create_ndr -name clk_trunk_rule -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach net $made_nets {
  if { ![regexp {^clk_(hub_net_[0-9]|tile_net_[0-9]|gate_net_[we])$} [$net getName]] } {
    assign_ndr -ndr clk_trunk_rule -net [$net getName]
  }
}

# TREES BELOW THE TAPS
# The hub taps' nets, the gate branches, every clock gate's output and pclk
# get trees.
set tree_nets {clk_gate_net_w clk_gate_net_e}
foreach quarter {0 1 2 3} {
  lappend tree_nets clk_hub_net_$quarter
}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set net [[$inst findITerm GCLK] getNet]
    if { $net ne "NULL" } {
      lappend tree_nets [$net getName]
    }
  }
}
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]
set ::env(CTS_ARGS) [concat $::env(CTS_TREE_ARGS) [list -clk_nets $tree_nets]]
puts "clock trunk: trees on [llength $tree_nets] nets"
