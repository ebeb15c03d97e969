# SCAN FLOP SWAP
# ASAP7 has no scan twin of DFFHQx4, which synthesis does not use. Each
# DFFHQN and DFFLQN becomes the SDFH or SDFL of its size under the same name.
# With SE low, QN keeps the polarity of the plain flop. SE goes to scan_en,
# and SI stays open until the chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set unswapped {}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master -> edge size vt] } {
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" } {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt] $name]
    foreach { pin net } $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif { [regexp {^(DFF|DHL|DLL)} $master] } {
    lappend unswapped "[$inst getName] ($master)"
  }
}

puts "Scan flop swap: $swapped flops"
if { [llength $unswapped] } {
  error "sequential cells without a scan twin: [lrange $unswapped 0 9]"
}
