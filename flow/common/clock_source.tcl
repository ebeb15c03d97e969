# Driver of a net
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Clock port through buffers and gates
proc clock_source { net } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if { [string match ICG* $master] } {
      set input CLK
    } elseif { [regexp {^(BUF|HB)} $master] } {
      set input A
    } else {
      return ""
    }
    set net [[[$driver getInst] findITerm $input] getNet]
    if { $net eq "NULL" } {
      return ""
    }
  }
  return ""
}
