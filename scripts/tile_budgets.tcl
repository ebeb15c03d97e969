# DESIGN
source [file join [file dirname [info script]] read_design.tcl]

# CONSTRAINTS
set ::clock_tree_built 1
require_files $::env(SDC)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]
set mode $::env(SIGNOFF_MODE)

# BUDGETS
# Read from the tile's own constraints, by the name of each port group there
set file [open $::env(TILE_SDC)]
set tile_sdc [read $file]
close $file
foreach { match kind name value } [regexp -all -inline -line {^set (input|output)_budget\((\w+)\)\s+([0-9.]+)} $tile_sdc] {
  set budget_of($kind,$name) $value
}
array set sdc_group { in in out out qrd qrd live live prob prob ctl control rst reset scan scan scan_en scan_enable }
proc budget_for { group direction } {
  set key $direction,$::sdc_group($group)
  if { ![info exists ::budget_of($key)] } {
    error "the tile's constraints give no $direction budget for $group"
  }
  return $::budget_of($key)
}

# TILE SINKS
# The tile's port budgets count from the mean clock arrival at its registers and macros.
proc mean_sink_arrival { tile } {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if { ![string match $tile/* [get_full_name $pin]] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] && abs($arrival) < 1e20 } {
      set total [expr { $total + $arrival }]
      incr count
    }
  }
  if { $count == 0 } {
    error "no clocked register in $tile"
  }
  return [expr { $total / $count }]
}

proc worst_arrival { pins } {
  set worst -1e30
  foreach pin $pins {
    foreach property {arrival_max_rise arrival_max_fall} {
      set value [get_property $pin $property]
      if { [string is double -strict $value] && abs($value) < 1e20 } {
        set worst [expr { max($worst, $value) }]
      }
    }
  }
  return $worst
}

proc worst_slack { pins } {
  set worst 1e30
  foreach pin $pins {
    set value [get_property $pin slack_max]
    if { [string is double -strict $value] && abs($value) < 1e20 } {
      set worst [expr { min($worst, $value) }]
    }
  }
  return $worst
}

proc leaf_pins { pins } {
  return [lmap pin $pins { expr { [get_property $pin is_hierarchical] ? [continue] : $pin } }]
}

# PORTS
# Inputs: the arrival at the tile's first cells after the port, from the mean. Outputs: the time that the top
# side takes from the tile's driver to its capture, from the mean arrival plus a period back to the driver.
set groups {}
foreach tile $::env(TILES) {
  set mean [mean_sink_arrival $tile]
  puts [format "%s mean clock arrival at its registers %.1f" $tile $mean]
  foreach port [get_pins $tile/*] {
    set name [string range [get_full_name $port] [string length $tile/] end]
    if { $name in {clk VDD VSS} } {
      continue
    }
    if { ![regexp {^(in|out|qrd|live|prob|ctl|scan|rst)_} $name -> group] } {
      error "port $name of $tile is in no group"
    }
    # Case analysis holds scan_en in func mode, and shift mode times it
    if { $name eq "scan_en" } {
      if { $mode eq "func" } {
        continue
      }
      set group scan_en
    }
    set direction [get_property $port direction]
    set inner [leaf_pins [get_pins -quiet -of_objects [get_nets -quiet $tile/$name]]]
    set outer [leaf_pins [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]
    set inner [lmap pin $inner { expr { [string match $tile/* [get_full_name $pin]] ? $pin : [continue] } }]
    set outer [lmap pin $outer { expr { [string match $tile/* [get_full_name $pin]] ? [continue] : $pin } }]
    if { $direction eq "input" } {
      set loads [lmap pin $inner { expr { [get_property $pin direction] eq "input" ? $pin : [continue] } }]
      set arrival [worst_arrival $loads]
      if { $arrival < -1e20 } {
        if { $name eq "scan_en" } {
          error "scan_en of $tile has no arrival in mode $mode"
        }
        puts "$tile/$name: no arrival"
        continue
      }
      set delay [expr { $arrival - $mean }]
    } else {
      set drivers [lmap pin $inner { expr { [get_property $pin direction] eq "output" ? $pin : [continue] } }]
      set loads [lmap pin $outer { expr { [get_property $pin direction] eq "input" ? $pin : [continue] } }]
      set arrival [worst_arrival $drivers]
      set slack [worst_slack $loads]
      if { $arrival < -1e20 || $slack > 1e20 } {
        puts "$tile/$name: no arrival or no timed load"
        continue
      }
      set delay [expr { $mean + $period - $arrival - $slack }]
    }
    set key "$group $direction"
    if { ![info exists worst($key)] } {
      lappend groups $key
      set worst($key) -1e30
      set count($key) 0
    }
    incr count($key)
    if { $delay > $worst($key) } {
      set worst($key) $delay
      set where($key) [get_full_name $port]
    }
  }
}
if { [llength $groups] == 0 } {
  error "no timed tile port"
}

# REPORT
set failed 0
set table [open $::env(OUT_CSV) w]
puts $table "mode,port_group,budget_ps,top_side_delay_ps,margin_ps"
puts [format "%-5s %-8s %-7s %6s %10s %10s %9s  %s" mode group dir ports budget top_side margin worst_port]
foreach key [lsort $groups] {
  lassign $key group direction
  set budget [budget_for $group $direction]
  set margin [expr { $budget - $worst($key) }]
  if { $margin < 0 } {
    set failed 1
  }
  puts [format "%-5s %-8s %-7s %6d %10.1f %10.1f %9.1f  %s" $mode $group $direction $count($key) $budget $worst($key) \
    $margin $where($key)]
  puts $table [format "%s,%s %s,%.0f,%.1f,%.1f" $mode [expr { $group eq "scan_en" ? $group : "${group}_" }] $direction \
    $budget $worst($key) $margin]
}
close $table
puts "tile budgets $mode [expr { $failed ? "FAIL" : "PASS" }]"
exit $failed
