# MODE
# Sign-off sets SIGNOFF_MODE to func or shift. The flow uses merged, which has the func clocks and leaves scan_en
# free, so that hold repair also covers the shift paths and the scan_en tree.
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
}
if {$sdc_mode ni {func shift merged}} {
  error "kriens_attn.sdc: unknown mode $sdc_mode"
}

# CLOCKS
if {$sdc_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 909
}
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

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
# so its tree to the scan flops, the clock gates and the tiles' scan_en pins is timed there, in setup and hold, with
# the scan and the functional paths into each flop.

# PORT BUDGETS
# Port delays count from the mean clock arrival at the registers. Once the clock tree is built, at_mean_arrival
# adds a reference pin, so it must follow the clocks, case analysis, drivers and loads. The link budgets hold in
# every mode.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# NPU INGRESS LINK, clk
set npu_in_ports [get_ports {npu_in_data npu_in_valid}]
set_input_delay {*}$core_outside -max 455 $npu_in_ports
set_input_delay {*}$core_outside -min 0 $npu_in_ports
set_output_delay {*}$core_outside -max 455 [get_ports npu_in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports npu_in_ready]

# NPU EGRESS LINK, clk
set npu_out_ports [get_ports {npu_out_data npu_out_valid npu_out_token npu_out_head}]
set_output_delay {*}$core_outside -max 410 $npu_out_ports
set_output_delay {*}$core_outside -min 0 $npu_out_ports
set_input_delay {*}$core_outside -max 410 [get_ports npu_out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports npu_out_ready]

# APB, pclk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SCAN
# The tester's timing is not given, so scan ports take half the period of their chain's clock. Chains 0 to 15 run
# on clk and chain 16 on pclk. The ports keep their delays in func mode, where case analysis holds scan_en at 0 and
# so the chains off.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_budget [expr {($clk_period + 1) / 2}]
set apb_scan_budget [expr {($pclk_period + 1) / 2}]

set_input_delay {*}$core_outside -max $core_scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $core_scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb_outside -max $apb_scan_budget [get_ports {scan_in[16]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb_outside -max $apb_scan_budget [get_ports {scan_out[16]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[16]}]

# scan_en also gates every scan output, so its path to a scan output must fit one shift period together with the
# output's half, and it takes a quarter. It counts from both clocks, so that the pclk flops get a hold check too.
set scan_enable_budget [expr {$pclk_period / 4}]
set_input_delay {*}$core_outside -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$apb_outside -max $scan_enable_budget -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]
if {$sdc_mode eq "merged"} {
  # Merged mode is the flow's only, at the func period. scan_en changes only between shift and capture at the shift
  # period, where sign-off's shift mode times its setup with the port free, and func mode holds it at 0. Its hold is
  # repaired here.
  set_false_path -setup -from [get_ports scan_en]
}

# RESETS
# Both reset ports are asynchronous at the pin. Their zero input delays name a clock but no reference pin, so the
# bounds below count from the pin alone.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]

# rst_n reaches its synchronizer and the link transfer terms, so bound it to one clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the asynchronous rst_n
set_false_path -hold -from [get_ports rst_n]
# rst_n gates npu_in_ready and npu_out_valid. Bound that path to one clk period, output budget included
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {npu_in_ready npu_out_valid}]

# presetn enters its synchronizer, so bound it to one pclk period
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
# No hold check on the asynchronous presetn
set_false_path -hold -from [get_ports presetn]
# presetn gates apb_pready. Bound that path to one pclk period, output budget included
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn] -to [get_ports apb_pready]

# CLOCK CROSSINGS
# clk and pclk meet only in the configuration and status handshakes. Their data stays still until the request or
# acknowledge has passed a two-flop synchronizer, so one clk period on every crossing path keeps the data ahead.
# Crossing paths from clk to pclk, bounded to one clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# No hold check across the asynchronous clk to pclk crossing
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Crossing paths from pclk to clk, bounded to one clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold check across the asynchronous pclk to clk crossing
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
