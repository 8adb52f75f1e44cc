set test_mode [expr {$sdc_mode in {shift capture}}]
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# CLOCK (ps)
# The engine has the core clock alone. Setup uncertainty is 3% of the
# functional period, and scan runs at 100 MHz.
if {$test_mode} {
  set clk_period 10000
  set clk_setup_uncertainty 300
} else {
  set clk_period 909
  set clk_setup_uncertainty 27.27
}
set hold_uncertainty 8

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
switch $sdc_mode {
  func {
    # Functional mode: scan flops load their functional data
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Scan shift: every scan flop loads its scan input
    set_case_analysis 1 [get_ports scan_en]
  }
  capture {
    # Scan capture: scan flops load their functional data
    set_case_analysis 0 [get_ports scan_en]
  }
  bist {
    # Memory BIST runs in the top: the engine works as in functional mode
    set_case_analysis 0 [get_ports scan_en]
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

# PORT BUDGETS
# The budgets of the functional ports, which count from the mean clock
# arrival at the engine's registers, stand in their own file.
source [file join [file dirname [info script]] ports.sdc]

# SCAN
# A segment's ports take 45% of the clk period, as the block's own scan ports.
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set scan_budget [expr {0.45 * $clk_period}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$at_clk -max $scan_budget $scan_inputs
set_input_delay {*}$at_clk -min 0 $scan_inputs
set_output_delay {*}$at_clk -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$at_clk -min 0 [get_ports {scan_out[*]}]
