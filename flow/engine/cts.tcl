source flow/engine/settings.tcl
source flow/spare_count.tcl
set layout_dir $::env(LAYOUT_DIR)
set sdc_dir [file dirname $::env(LAYOUT_SDC)]

# DESIGN, MODES AND CORNERS
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $layout_dir/6_placed.odb
# The constraints hold scan_en by case analysis in every mode, and the timer
# then gives its tree ideal slews, which repair never sees. The flow frees it,
# with no path timed from it, so that repair reaches the tree as sign-off sees it.
foreach mode $sdc_modes {
  read_sdc -mode $mode $sdc_dir/$mode.sdc
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}
foreach mode $sdc_modes {
  define_scene ${mode}_ss -mode $mode -liberty $slow_libs
  define_scene ${mode}_ff -mode $mode -liberty $fast_libs
}
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $trunk_layers
set block [ord::get_db_block]

# CLOCK TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# SCAN ORDER
source flow/engine/scan_order.tcl
scan_leaf_tables $block $layout_dir/scan_cells_all.tsv $layout_dir/scan_places_cts.tsv $layout_dir/scan_leaves.tsv
puts [exec python3 flow/engine/scan_chains.py --cells $layout_dir/scan_cells_all.tsv --places $layout_dir/scan_places_cts.tsv \
  --floorplan $layout_dir/floorplan.json --chains $layout_dir/scan_chains.txt --leaves $layout_dir/scan_leaves.tsv]
restitch_engine_segments $block $layout_dir/scan_chains_placed.txt $layout_dir/scan_chains.txt
detailed_placement

# CONSTRAINTS BEHIND THE TREE
# The SDC takes its port budgets from the mean clock arrival once the tree is built.
set ::clock_tree_built 1
# The constraints hold scan_en by case analysis in every mode, and the timer
# then gives its tree ideal slews, which repair never sees. The flow frees it,
# with no path timed from it, so that repair reaches the tree as sign-off sees it.
foreach mode $sdc_modes {
  read_sdc -mode $mode $sdc_dir/$mode.sdc
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# TIMING REPAIR
estimate_parasitics -placement
report_clock_latency -clock clk -scenes func_ss
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_latency -clock clk -scenes func_ss
report_clock_skew -clocks clk
foreach scene [sta::scenes] {
  set name [$scene name]
  puts [format "%-10s setup %8.1f ps (TNS %9.1f)  hold %8.1f ps (TNS %9.1f)" $name \
    [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] \
    [sta::worst_slack -min -scene $name] [sta::total_negative_slack -min -scene $name]]
}
report_checks -path_delay max -scenes func_ss -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes func_ff -format full_clock_expanded -digits 1
report_design_area

# FIGURES
set cells 0
set slvt_cells 0
set clock_buffer_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL $master]} {
    incr slvt_cells
  }
  if {[string match clkbuf* [$inst getName]]} {
    incr clock_buffer_count
  }
}
set slvt_pct [expr {100.0 * $slvt_cells / $cells}]
set scene_figures {}
foreach mode $sdc_modes {
  lappend scene_figures [format {"%s": {"setup_wns_ss_ps": %.1f, "setup_tns_ss_ps": %.1f, "hold_wns_ff_ps": %.1f, "hold_tns_ff_ps": %.1f, "hold_wns_ss_ps": %.1f}} \
    $mode [sta::worst_slack -max -scene ${mode}_ss] [sta::total_negative_slack -max -scene ${mode}_ss] \
    [sta::worst_slack -min -scene ${mode}_ff] [sta::total_negative_slack -min -scene ${mode}_ff] \
    [sta::worst_slack -min -scene ${mode}_ss]]
}
set figures [open $layout_dir/cts.json w]
puts $figures [format {{"modes": {%s}, "cells": %d, "instances": %d, "clock_buffers": %d, "slvt_pct": %.2f, "slvt_limit_pct": %.1f, "utilization_pct": %.2f}} \
  [join $scene_figures ", "] $cells [llength [$block getInsts]] $clock_buffer_count $slvt_pct $slvt_limit_pct \
  [expr {100.0 * [rsz::utilization]}]]
close $figures
if {$slvt_pct > $slvt_limit_pct} {
  error [format "SLVT share %.1f%% over the limit of %.1f%%" $slvt_pct $slvt_limit_pct]
}

report_spares $block cts $layout_dir/spares_cts.json
write_db $layout_dir/7_cts.odb
