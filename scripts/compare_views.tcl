# DESIGN
source [file join [file dirname [info script]] read_design.tcl]

# CONSTRAINTS
# Read as the timing view was written: tree in place, no input driver and no source latency
set ::clock_tree_built 1
set ::skip_driving_cells 1
require_files $::env(SDC)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Output figures are arrivals from time 0, so every clock must rise there
foreach clock [all_clocks] {
  if { [lindex [$clock waveform] 0] != 0 } {
    error "clock [get_name $clock] does not rise at 0"
  }
}

# PORT FIGURES
# One line for each port, check and clock, in ps. An input gives its setup and hold against the capturing clock
# pin, or under a path delay the delay plus setup that the bound covers. An output gives its latest and earliest
# arrival from the clock edge, or its delay from an input port.
proc ps { seconds } {
  return [expr { $seconds * 1e12 }]
}

proc data_delay { end } {
  set start [get_property [lindex [get_property $end points] 0] arrival]
  return [expr { [ps [$end data_arrival_time]] - $start }]
}

set figures [dict create]
set lowest { early through_early }

proc keep { port check clock value } {
  upvar #0 figures figures lowest lowest
  set key [list $port $check $clock]
  if { ![dict exists $figures $key] } {
    dict set figures $key $value
  } elseif { $check in $lowest } {
    dict set figures $key [expr { min($value, [dict get $figures $key]) }]
  } else {
    dict set figures $key [expr { max($value, [dict get $figures $key]) }]
  }
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set ports [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]]

foreach name $ports {
  set port [get_ports $name]
  if { $name in $clock_ports } {
    continue
  }

  if { [get_property $port direction] eq "input" } {
    foreach side { max min } check { setup hold } bound { max_delay min_delay } {
      foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 20 -endpoint_path_count 1] {
        set clock [get_name [$end target_clk]]
        set margin [ps [$end margin]]
        if { [$end is_path_delay] } {
          keep $name $bound $clock [expr { [data_delay $end] + $margin }]
        } elseif { [$end is_check] && $check eq "setup" } {
          keep $name $check $clock [expr { [data_delay $end] + $margin - [ps [$end target_clk_delay]] }]
        } elseif { [$end is_check] } {
          keep $name $check $clock [expr { [ps [$end target_clk_delay]] + $margin - [data_delay $end] }]
        }
      }
    }
  } else {
    foreach side { max min } check { late early } {
      foreach end [find_timing_paths -to $port -path_delay $side -group_path_count 20 -endpoint_path_count 10] {
        set start [get_property $end startpoint]
        if { [$start is_top_level_port] } {
          keep $name through_$check [get_full_name $start] [data_delay $end]
        } else {
          keep $name $check [get_name [get_property $end startpoint_clock]] [ps [$end data_arrival_time]]
        }
      }
    }
  }
}

set out [open $::env(OUT) w]
puts $out "port\tcheck\tclock\tps"
dict for {key value} $figures {
  lassign $key port check clock
  puts $out [format "%s\t%s\t%s\t%.2f" $port $check $clock $value]
}
close $out
puts "port figures: [dict size $figures] in $::env(OUT)"
