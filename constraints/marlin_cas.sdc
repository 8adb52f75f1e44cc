set test_mode [expr {$sdc_mode in {shift capture}}]
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# CLOCKS (ps)
# The speed grade sets the core period in functional modes: 909 ps for the
# 1.1 GHz grade (the default), 833 ps for the 1.2 GHz grade, from the
# variable CLK_PERIOD_PS that sign-off's mode settings and the flow export.
# Setup uncertainty is 3% of the core period.
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set core_period $::env(CLK_PERIOD_PS)
} else {
  set core_period 909
}
switch -- $core_period {
  909 { set core_setup_uncertainty 27.27 }
  833 { set core_setup_uncertainty 25 }
  default { error "CLK_PERIOD_PS is $core_period: the grades are 909 and 833 ps" }
}
if {$test_mode} {
  set clk_period 10000
  set pclk_period 10000
  set clk_setup_uncertainty 300
  set pclk_setup_uncertainty 300
} else {
  set clk_period $core_period
  set pclk_period 5000
  set clk_setup_uncertainty $core_setup_uncertainty
  set pclk_setup_uncertainty 150
}
set tck_period 20000
set tck_setup_uncertainty 600
set hold_uncertainty 8

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup $pclk_setup_uncertainty [get_clocks pclk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks pclk]

create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup $tck_setup_uncertainty [get_clocks tck]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks tck]

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
switch $sdc_mode {
  func {
    # Functional mode: scan chains and reset bypass off
    set_case_analysis 0 [get_ports scan_mode]
    # Functional mode: scan flops load their functional data
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Scan shift: reset bypass on and scan outputs enabled
    set_case_analysis 1 [get_ports scan_mode]
    # Scan shift: every scan flop loads its scan input
    set_case_analysis 1 [get_ports scan_en]
  }
  capture {
    # Scan capture: reset bypass on and scan outputs enabled
    set_case_analysis 1 [get_ports scan_mode]
    # Scan capture: scan flops load their functional data
    set_case_analysis 0 [get_ports scan_en]
  }
  bist {
    # Memory BIST: scan chains and reset bypass off
    set_case_analysis 0 [get_ports scan_mode]
    # Memory BIST: scan flops load their functional data
    set_case_analysis 0 [get_ports scan_en]
    # Memory BIST: the accepted-state register holds 1, so the macro wrappers
    # take the sequencer's commands. The flop has only an inverted output, so
    # its QN pin is held at 0.
    set_case_analysis 0 [get_pins {u_mbist.active_q$*/QN}]
  }
}

# DRIVERS AND LOADS (fF)
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate.
foreach macro {fakeram7_256x34 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64 fakeregfile_32x46} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_pclk [at_mean_arrival pclk]
set at_tck [at_mean_arrival tck]

# REQUEST AND COMPLETION STREAMS
set stream_in [get_ports {req_* rsp_*} -filter "direction == input"]
set stream_out [get_ports {req_* rsp_*} -filter "direction == output"]
if {$test_mode} {
  set stream_budget [expr {0.45 * $clk_period}]
} else {
  set stream_budget 365
}
set_input_delay {*}$at_clk -max $stream_budget $stream_in
set_input_delay {*}$at_clk -min 0 $stream_in
set_output_delay {*}$at_clk -max $stream_budget $stream_out
set_output_delay {*}$at_clk -min 0 $stream_out

# MEMORY PORT
set memory_in [get_ports mem_* -filter "direction == input"]
set memory_out [get_ports mem_* -filter "direction == output"]
if {$test_mode} {
  set memory_budget [expr {0.45 * $clk_period}]
} else {
  set memory_budget 455
}
set_input_delay {*}$at_clk -max $memory_budget $memory_in
set_input_delay {*}$at_clk -min 0 $memory_in
set_output_delay {*}$at_clk -max $memory_budget $memory_out
set_output_delay {*}$at_clk -min 0 $memory_out

# APB
set apb_in [get_ports apb_* -filter "direction == input"]
set apb_out [get_ports apb_* -filter "direction == output"]
if {$test_mode} {
  set apb_budget [expr {0.45 * $pclk_period}]
} else {
  set apb_budget 2250
}
set_input_delay {*}$at_pclk -max $apb_budget $apb_in
set_input_delay {*}$at_pclk -min 0 $apb_in
set_output_delay {*}$at_pclk -max $apb_budget $apb_out
set_output_delay {*}$at_pclk -min 0 $apb_out

# TAP
set tap_budget [expr {0.45 * $tck_period}]
set_input_delay {*}$at_tck -max $tap_budget [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$at_tck -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$at_tck -max $tap_budget [get_ports tap_tdo]
set_output_delay {*}$at_tck -min 0 [get_ports tap_tdo]

# SCAN
set scan_in [get_ports scan_* -filter "direction == input"]
set scan_out [get_ports scan_* -filter "direction == output"]
set scan_budget [expr {0.45 * $clk_period}]
set_input_delay {*}$at_clk -max $scan_budget $scan_in
set_input_delay {*}$at_clk -min 0 $scan_in
set_output_delay {*}$at_clk -max $scan_budget $scan_out
set_output_delay {*}$at_clk -min 0 $scan_out

# RESETS
if {$test_mode} {
  # The tester drives the resets like any other input, and scan_mode passes
  # rst_n and presetn straight to the logic.
  set_input_delay {*}$at_clk -max [expr {0.45 * $clk_period}] [get_ports rst_n]
  set_input_delay {*}$at_clk -min 0 [get_ports rst_n]
  set_input_delay {*}$at_pclk -max [expr {0.45 * $pclk_period}] [get_ports presetn]
  set_input_delay {*}$at_pclk -min 0 [get_ports presetn]
  set_input_delay {*}$at_tck -max $tap_budget [get_ports trst_n]
  set_input_delay {*}$at_tck -min 0 [get_ports trst_n]
} else {
  # rst_n is asynchronous and enters through its reset synchronizer. The
  # bound of one core period keeps its skew across the synchronizer's flops.
  set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
  # rst_n is asynchronous: no hold check
  set_false_path -hold -from [get_ports rst_n]
  # presetn is asynchronous and enters through its reset synchronizer, bounded as rst_n
  set_max_delay $core_period -ignore_clock_latency -from [get_ports presetn]
  # presetn is asynchronous: no hold check
  set_false_path -hold -from [get_ports presetn]
  # trst_n is asynchronous and clears the TAP, bounded as rst_n
  set_max_delay $core_period -ignore_clock_latency -from [get_ports trst_n]
  # trst_n is asynchronous: no hold check
  set_false_path -hold -from [get_ports trst_n]
}

# CLOCK CROSSINGS
if {!$test_mode} {
  # clk and pclk are asynchronous. Each crossing lands on a two-flop
  # synchronizer or on a register that one qualifies, so the path is only
  # bounded to one core period.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
  # clk to pclk is asynchronous: no hold check
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
  # pclk to clk: the configuration mailbox and its request, bounded as above
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
  # pclk to clk is asynchronous: no hold check
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
}

# tck is asynchronous to clk in every mode. The BIST status lands on
# synchronizers, so the path is only bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# clk to tck is asynchronous: no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
# tck to clk: the BIST start request and the macro select that it qualifies, bounded as above
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# tck to clk is asynchronous: no hold check
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
