# MODE
# Sign-off sets SIGNOFF_MODE to func or shift. The flow uses merged, which has the func clock and leaves scan_en
# free, so that hold repair also covers the shift paths and the scan_en tree.
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
}
if {$sdc_mode ni {func shift merged}} {
  error "head_tile.sdc: unknown mode $sdc_mode"
}

# CLOCK
if {$sdc_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 909
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Memory macros, typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# DRIVERS AND LOADS
# Set skip_driving_cells to 1 when writing timing views, or each arc of the view carries the input buffer.
if {!([info exists ::skip_driving_cells] && $::skip_driving_cells)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# CASE ANALYSIS
if {$sdc_mode eq "func"} {
  # Scan shift off in func mode
  set_case_analysis 0 [get_ports scan_en]
}
# In shift mode scan_en is free: it changes between shift and capture cycles, which both run at the shift period,
# so its tree to the scan flops and the clock gates is timed there, in setup and hold, with the scan and the
# functional paths into each flop.

# PORT BUDGETS
# Port delays count from the mean clock arrival at the registers. Once the clock tree is built, at_mean_arrival
# adds a reference pin, so it must follow the clock, case analysis, drivers and loads. Each budget is the top-side
# delay of its port group in a routed top whose repairs still strung buffers a few microns apart into the wires to
# the tile pins, rounded up with some margin, as the specification derives it. The top has since routed those wires
# without that cure and takes less (out_ 474.7 ps against 650 on the release 1.1 layout), so every group keeps margin
# on the top side. The tile, whose registers sit close to its edge, takes the rest of the period. The budgets hold
# in shift mode too.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_budget(in)       600
set input_budget(out)      455
set input_budget(control)  500
set input_budget(live)     500
set input_budget(reset)    455
set input_budget(scan)     600
set input_budget(scan_enable) 6000
set output_budget(qrd)     670
set output_budget(out)     650
set output_budget(control) 670
set output_budget(prob)    680
set output_budget(scan)    650

# INGRESS AND Q READ
set_input_delay {*}$outside -max $input_budget(in) [get_ports {in_valid in_kind in_token in_data}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_kind in_token in_data}]
set_output_delay {*}$outside -max $output_budget(qrd) [get_ports {qrd_valid qrd_token}]
set_output_delay {*}$outside -min 0 [get_ports {qrd_valid qrd_token}]

# OUTPUT ROWS
set_output_delay {*}$outside -max $output_budget(out) [get_ports {out_valid out_token out_data}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_token out_data}]
set_input_delay {*}$outside -max $input_budget(out) [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# LAYER CONTROL
set live_inputs [get_ports {live_valid live_word live_bits}]
set_input_delay {*}$outside -max $input_budget(live) $live_inputs
set_input_delay {*}$outside -min 0 $live_inputs
set control_inputs [get_ports {ctl_layer_start ctl_first ctl_rank ctl_center ctl_score_shift ctl_out_scale ctl_qcount
                               ctl_sync_go}]
set_input_delay {*}$outside -max $input_budget(control) $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $output_budget(control) [get_ports {ctl_sync_req ctl_done ctl_qlat}]
set_output_delay {*}$outside -min 0 [get_ports {ctl_sync_req ctl_done ctl_qlat}]

# RANKING
set rank_outputs [get_ports {prob_valid prob_token prob_exp prob_recip_valid prob_recip}]
set_output_delay {*}$outside -max $output_budget(prob) $rank_outputs
set_output_delay {*}$outside -min 0 $rank_outputs

# RESET AND SCAN
# rst_n is the synchronized core reset and lands on a local flop, so it is timed like data. scan_en changes only
# between shift and capture, at the shift period. The top takes it a quarter period after the mean clock arrival
# and adds its own tree, and the tile takes it at 6,000 ps, which leaves 4 ns for the tile's tree. The flow's merged
# mode times scan_en with rst_n at the func period instead, which is tighter. In func mode case analysis holds it.
if {$sdc_mode eq "merged"} {
  set_input_delay {*}$outside -max $input_budget(reset) [get_ports {rst_n scan_en}]
  set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en}]
} else {
  set_input_delay {*}$outside -max $input_budget(reset) [get_ports rst_n]
  set_input_delay {*}$outside -min 0 [get_ports rst_n]
  set_input_delay {*}$outside -max $input_budget(scan_enable) [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
set_input_delay {*}$outside -max $input_budget(scan) [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max $output_budget(scan) [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
