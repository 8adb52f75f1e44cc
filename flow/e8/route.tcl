source flow/e8/settings.tcl
source flow/spare_count.tcl
set layout_dir $::env(LAYOUT_DIR)
set sdc_dir [file dirname $::env(LAYOUT_SDC)]

# DESIGN, MODES AND CORNERS
# The engine has a Liberty view of each mode and corner. Repair runs on the
# flow's modes (settings).
foreach lib [concat $slow_libs $fast_libs $macro_libs] {
  read_liberty $lib
}
foreach mode $flow_modes {
  foreach corner {ss ff} {
    read_liberty [engine_liberty $mode $corner]
  }
}
read_db $layout_dir/7_cts.odb
foreach mode $flow_modes {
  set_mode $mode
  define_scene ${mode}_ss -mode $mode -liberty [concat $slow_libs $macro_libs [list [engine_liberty $mode ss]]]
  define_scene ${mode}_ff -mode $mode -liberty [concat $fast_libs $macro_libs [list [engine_liberty $mode ff]]]
}
source $rc_script
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set ::clock_tree_built 1
# The constraints hold scan_en by case analysis in every mode, and the timer
# then gives its tree ideal slews, which repair never sees. The flow frees it,
# with no path timed from it, so that repair reaches the tree as sign-off sees it.
foreach mode $flow_modes {
  read_sdc -mode $mode $sdc_dir/$mode.sdc
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $top_clock_layers
foreach {layer share} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set block [ord::get_db_block]

# CLOCK TRUNKS
# The tree's nets above the leaves took M2 to M5 around the engines on global
# routes, up to three times their span (attempt G: 466 um of route for a
# 160 um net, and 110 ps more latency at the memory port's launching
# registers than at its capturing ones). They keep to the trunk layers and
# route first, within a fifth more than their span.
set trunks 0
foreach inst [$block getInsts] {
  set output [$inst getFirstOutput]
  if {![regexp {^(clkbuf|clk_root)} [$inst getName]] || $output eq "NULL"} {
    continue
  }
  set net [$output getNet]
  set registers 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
    set load [[$iterm getInst] getMaster]
    if {([$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK") && [regexp {^(DFF|SDF|ICG)} [$load getName]]} {
      incr registers
    }
  }
  if {$registers > 0 || [llength $xs] < 2} {
    continue
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
  set_net_routing -layers $trunk_layers -max_length [expr {1.2 * $span + 10.0}] [get_nets [$net getName]]
  incr trunks
}
puts "clock trunks kept to $trunk_layers: $trunks nets"

proc report_scenes {} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts [format "%-10s setup %8.1f ps (TNS %9.1f)  hold %8.1f ps (TNS %9.1f)" $name \
      [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] \
      [sta::worst_slack -min -scene $name] [sta::total_negative_slack -min -scene $name]]
  }
}

# GLOBAL ROUTE
# The router writes its congestion report only when edges overflow.
set congestion_file $layout_dir/congestion.rpt
file delete $congestion_file
global_route -allow_congestion -congestion_report_file $congestion_file
estimate_parasitics -global_routing
report_scenes

# REPAIR ON GLOBAL ROUTES
# Legalizing the repairs reroutes their neighbours, which takes back part of
# the gain, so the repair runs again while setup fails, three rounds at most.
proc setup_wns {} {
  global flow_modes
  tcl::mathfunc::min {*}[lmap mode $flow_modes {sta::worst_slack -max -scene ${mode}_ss}]
}
global_route -start_incremental
repair_design
global_route -end_incremental
for {set round 1} {$round <= 3} {incr round} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $route_setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts [format "repair round %d: setup WNS %.1f ps at SS" $round [setup_wns]]
  if {[setup_wns] >= 0} {
    break
  }
}

# SLEW AFTER TIMING REPAIR
# Timing repair leaves buffers of its own on long nets over the slew limit,
# and detailed routes come out slower than global ones, so design repair
# runs again with a margin.
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "after design repair: setup WNS %.1f ps at SS" [setup_wns]]

# OVERFLOW
# Overflowing gcell edges, counted by 10 um square of the die.
set overflow 0
set crowded [dict create]
if {[file exists $congestion_file]} {
  set report [open $congestion_file]
  foreach line [split [read $report] \n] {
    if {[regexp {bbox = \(([\d.]+), ([\d.]+)\)} $line -> x y]} {
      incr overflow
      dict incr crowded [format "(%d, %d)" [expr {int($x / 10) * 10}] [expr {int($y / 10) * 10}]]
    }
  }
  close $report
}
puts "overflowing gcell edges: $overflow"
foreach {square count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $crowded] 0 19] {
  puts "  $count edges in the 10 um square at $square um"
}
set antenna_violations [check_antennas]

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_scenes
report_checks -path_delay max -scenes func_ss -format full_clock_expanded -fields {capacitance slew fanout} -digits 1
report_checks -path_delay min -scenes func_ff -format full_clock_expanded -digits 1
report_design_area

set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {BLOCK CORE_WELLTAP}} {
    continue
  }
  incr cells
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt_cells
  }
}
set mode_figures {}
foreach mode $flow_modes {
  lappend mode_figures [format {"%s": {"setup_wns_ss_ps": %.1f, "setup_tns_ss_ps": %.1f, "hold_wns_ff_ps": %.1f, "hold_tns_ff_ps": %.1f, "hold_wns_ss_ps": %.1f}} \
    $mode [sta::worst_slack -max -scene ${mode}_ss] [sta::total_negative_slack -max -scene ${mode}_ss] \
    [sta::worst_slack -min -scene ${mode}_ff] [sta::total_negative_slack -min -scene ${mode}_ff] \
    [sta::worst_slack -min -scene ${mode}_ss]]
}
set figures [open $layout_dir/grt.json w]
puts $figures [format {{"modes": {%s}, "overflow_edges": %d, "antenna_violations": %d, "cells": %d, "instances": %d, "slvt_pct": %.2f, "utilization_pct": %.2f}} \
  [join $mode_figures ", "] $overflow $antenna_violations $cells [llength [$block getInsts]] \
  [expr {100.0 * $slvt_cells / $cells}] [expr {100.0 * [rsz::utilization]}]]
close $figures
# The guides of the final global routes feed the congestion map
report_spares $block global_route $layout_dir/spares_global_route.json
write_guides $layout_dir/route.guide
write_db $layout_dir/8_grt.odb
write_def $layout_dir/8_grt.def

# GATE BEFORE DETAILED ROUTING
# Detailed routing starts only without overflow and with setup nearly met.
# A trial (E8_ROUTE_TRIAL=1) goes on past the gate to measure what detailed
# routing and sign-off make of the layout; the misses stay in route.json.
set worst_setup [setup_wns]
set gate_misses {}
if {$overflow > 0} {
  lappend gate_misses "global route overflows on $overflow gcell edges; see $congestion_file"
}
if {$antenna_violations > 0} {
  lappend gate_misses "$antenna_violations antenna violations on global routes"
}
if {$worst_setup < $route_setup_floor} {
  lappend gate_misses [format "setup WNS %.1f ps at SS on global routes is below %.1f ps" $worst_setup $route_setup_floor]
}
# Until the top first routes, CI runs this stage with E8_ROUTE_CI=1: it
# stops at a missed gate and never fails on its own, and CI judges the
# figures in grt.json and route.json against signoff/pending.
set ci_run [expr {[info exists ::env(E8_ROUTE_CI)] && $::env(E8_ROUTE_CI) eq "1"}]
if {$ci_run && [llength $gate_misses] > 0} {
  foreach miss $gate_misses {
    puts "gate: $miss"
  }
  file delete -force $layout_dir/route.json
  exit 0
}
set trial [expr {[info exists ::env(E8_ROUTE_TRIAL)] && $::env(E8_ROUTE_TRIAL) eq "1"}]
if {[llength $gate_misses] > 0 && !$trial} {
  error [join $gate_misses \n]
}
foreach miss $gate_misses {
  puts "trial past the gate: $miss"
}

# DETAILED ROUTE
detailed_route -output_drc $layout_dir/route_drc.rpt -verbose 1
set router_violations [drt::detailed_route_num_drvs]
puts "router violations: $router_violations"

set figures [open $layout_dir/route.json w]
puts $figures [format {{"router_violations": %d, "instances": %d, "trial": %s, "gate_misses": [%s]}} $router_violations \
  [llength [$block getInsts]] [expr {$trial ? "true" : "false"}] [join [lmap miss $gate_misses {format {"%s"} $miss}] ", "]]
close $figures
report_spares $block route $layout_dir/spares_route.json
write_db $layout_dir/9_route.odb
if {$router_violations > 0 && !$ci_run} {
  error "$router_violations router violations are left; see $layout_dir/route_drc.rpt"
}
