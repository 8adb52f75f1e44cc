source flow/settings.tcl
source flow/spare_count.tcl
set layout_dir $::env(LAYOUT_DIR)

# DESIGN AND CONSTRAINTS
read_db $layout_dir/5_stitch.odb
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_sdc $::env(LAYOUT_SDC)
# The constraints hold scan_en by case analysis in every mode, and the timer
# then gives its tree ideal slews, which repair never sees. The flow frees it,
# with no path timed from it, so that repair reaches the tree as sign-off sees it.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
source $rc_script
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS
# Every port that switches meets a buffer. buffer_ports leaves out ports under
# case analysis and the scan outputs, which scan_mode gates, so any port still
# without one gets it here. Tied outputs never switch.
proc buffer_bare_ports {} {
  global clock_ports port_buffer
  set block [ord::get_db_block]
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$port getName]
    if {$name in $clock_ports} {
      continue
    }
    set unbuffered 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$port getIoType] eq "INPUT" && ![regexp {^BUF} [$master getName]]} {
        set unbuffered 1
      }
      if {[$port getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && ![regexp {^(BUF|TIE)} [$master getName]]} {
        set unbuffered 1
      }
    }
    if {$unbuffered} {
      set stem [string map {[ _ ] {}} $name]_port
      if {[$block findInst $stem] ne "NULL" || [$block findNet $stem] ne "NULL"} {
        append stem _again
      }
      insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer -buffer_name $stem -net_name $stem
      puts "port buffer added on $name"
    }
  }
}

buffer_ports -inputs -outputs -buffer_cell $port_buffer
set block [ord::get_db_block]
buffer_bare_ports

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# Setup repair may rebuild a cone of logic onto a port's own net, which takes
# its buffer away, so the ports are checked again.
buffer_bare_ports
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -format full_clock_expanded -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# Largest fanout in the scan_en tree, found through its buffers
set nets [list [[$block findBTerm scan_en] getNet]]
set scan_en_fanout 0
set scan_en_buffers 0
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set load [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
      incr scan_en_buffers
      lappend nets [[$load getFirstOutput] getNet]
    }
  }
  set scan_en_fanout [expr {max($scan_en_fanout, $loads)}]
}

set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {BLOCK CORE_WELLTAP}} {
    incr cells
  }
}
set figures [open $layout_dir/place.json w]
puts $figures [format {{"wns_ps": %.1f, "tns_ps": %.1f, "cells": %d, "instances": %d, "utilization_pct": %.2f, "scan_en_buffers": %d, "scan_en_largest_fanout": %d}} \
  [sta::worst_slack -max] [sta::total_negative_slack -max] $cells [llength [$block getInsts]] \
  [expr {100.0 * [rsz::utilization]}] $scan_en_buffers $scan_en_fanout]
close $figures

report_spares $block place $layout_dir/spares_place.json
write_db $layout_dir/6_placed.odb
write_def $layout_dir/marlin_cas_placed.def
write_verilog $layout_dir/marlin_cas_scan.v
