set out $::env(SYNTH_OUT)
set top $::env(SYNTH_TOP)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The cell libraries come first, since the first one sets the units (ps, fF).
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops go in after the floorplan.
# The weak xp cells are left out as in the kit's own flow settings.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
if {$::env(SYNTH_DONT_USE) ne ""} {
  set_dont_use $::env(SYNTH_DONT_USE)
}

# DESIGN
# A hardened partition stays an instance of its module, and the level above
# is built around it.
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
  set boxes $::env(SYNTH_BLACKBOX)
}
set box_options {}
foreach box $boxes {
  lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}$::env(SYNTH_RTL)

# Registers keep their names, values and polarity, so that the RTL check of
# sign-off and the equivalence check pair them with the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# CROSSING BOUNDS
# The bounds on clock crossings and asynchronous inputs (set_max_delay
# -ignore_clock_latency) are met in layout by a flop a few cells from its
# synchronizer. gatesyn times them from an estimated launch latency, calls the
# clock missed on them (FLOW-046: u_core_reset.timed_q to a synchronizer, 110 ps
# over at 833 ps) and then builds the whole core clock for what it thinks is in
# reach. With SYNTH_FREE_CROSSINGS = 1 it leaves these paths to layout and
# sign-off, which time them with their bounds.
if {$::env(SYNTH_FREE_CROSSINGS)} {
  set_false_path -from [get_clocks clk] -to [get_clocks {pclk tck}]
  set_false_path -from [get_clocks {pclk tck}] -to [get_clocks clk]
  set_false_path -from [get_ports {rst_n presetn trst_n}]
}

# Clock gates stay, also those whose enable is constant
set gates [get_cells -hierarchical * -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# NETLIST AND REPORTS
# With SYNTH_FLAT_PATHS = 1, modules kept through synthesis are written flat
# with their instance path in front of every cell name
# (u_mem_port.g_row[2].u_row._17_), so layout scripts find them by prefix.
set netlist_options {}
if {[info exists ::env(SYNTH_FLAT_PATHS)] && $::env(SYNTH_FLAT_PATHS)} {
  set netlist_options {-flat -paths}
}
write_netlist {*}$netlist_options $out/$top.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

set counts [dict create cells 0 flops 0 latches 0 macros 0 buffers 0 clock_gates 0 lvt 0 slvt 0 rvt 0]
if {[llength $boxes]} {
  dict set counts blackboxes 0
}
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master in $boxes} {
    dict incr counts blackboxes
    continue
  }
  set area [expr {$area + [get_property $cell area]}]
  dict incr counts cells
  switch -glob $master {
    fakeram* - fakeregfile* { dict incr counts macros }
    DFF* - SDF* - ASYNC_DFF* { dict incr counts flops }
    DHL* - DLL* { dict incr counts latches }
    ICG* { dict incr counts clock_gates }
    BUF* - INV* - HB* - CKINV* { dict incr counts buffers }
  }
  switch -glob $master {
    *_ASAP7_75t_SL { dict incr counts slvt }
    *_ASAP7_75t_L { dict incr counts lvt }
    *_ASAP7_75t_R { dict incr counts rvt }
  }
}
set summary [open $out/summary.txt w]
dict for {name value} $counts {
  puts $summary [format "%-12s %d" $name $value]
}
puts $summary [format "%-12s %.1f" area_um2 $area]
puts $summary [format "%-12s %.1f" slvt_pct [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells] - [dict get $counts macros])}]]
close $summary
