source flow/settings.tcl
source flow/spare_count.tcl
set layout_dir $::env(LAYOUT_DIR)
set sdc_dir [file dirname $::env(LAYOUT_SDC)]

# DESIGN, MODES AND CORNERS
foreach lib [concat $slow_libs $fast_libs $macro_libs] {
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
  define_scene ${mode}_ss -mode $mode -liberty [concat $slow_libs $macro_libs]
  define_scene ${mode}_ff -mode $mode -liberty [concat $fast_libs $macro_libs]
}
source $rc_script
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $trunk_layers
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the flops. Their clock pins leave the net here and are put back on
# the register tree once it is built.
set macro_clock_iterms {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
      set port [lindex [[$iterm getNet] getBTerms] 0]
      lappend macro_clock_iterms $iterm [$port getName]
      $iterm disconnect
    }
  }
}

# CLOCK TREES
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# ROOT BUFFER
# The builder puts its root near the middle of the sinks. A root beside the
# clk pin drives the trunk up to it.
set clk_pin [[$block findBTerm clk] getBBox]
set root_x [expr {([$clk_pin xMin] + [$clk_pin xMax]) / 2.0 / $units}]
set root_y [expr {[[$block getCoreArea] yMin] / double($units)}]
insert_buffer -net [get_nets clk] -buffer_cell $clock_root_buffer -location [list $root_x $root_y] \
  -buffer_name clk_root -net_name clk_trunk

# REGISTER TREE LEAVES
# Leaf nets of a clock, found from its port through the tree's buffers. Nets
# behind clock gates are left out.
proc leaf_nets {block port} {
  set leaves {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$load getFirstOutput] getNet]
      } elseif {![string match ICG* $master] && ![[$load getMaster] isBlock]} {
        incr registers
      }
    }
    if {$registers > 0} {
      set driver [[$net getFirstOutput] getInst]
      lassign [$driver getLocation] x y
      lappend leaves [list $net $x $y]
    }
  }
  return $leaves
}

# MACROS ON THE REGISTER TREE
# A macro clock pin loads as much as half a leaf of flops. Each macro gets a
# buffer beside the leaf buffer nearest to its clock pin, driven by the same
# net, so it is clocked with the flops around it. A copy of the leaf buffer
# gave up to 170 ps of slew at the register files' two clock pins and clocked
# them 60 ps late (run r4), so the buffer is the strongest of the tree's.
set macro_pins [dict create]
foreach {iterm port} $macro_clock_iterms {
  dict lappend macro_pins [[$iterm getInst] getName] $iterm $port
}
set macro_buffers {}
dict for {macro pins} $macro_pins {
  lassign $pins first_iterm port
  set pin [$first_iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  foreach leaf [leaf_nets $block $port] {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  lassign [$leaf_buffer getLocation] leaf_x leaf_y
  set loads {}
  foreach {iterm port} $pins {
    $iterm connect $parent
    lappend loads [sta::db_to_sta_pin $iterm]
  }
  insert_buffer -load_pins $loads -buffer_cell $macro_clock_buffer \
    -location [list [expr {$leaf_x / double($units)}] [expr {$leaf_y / double($units)}]] \
    -buffer_name macro_clkbuf -net_name macro_clknet
  lappend macro_buffers [format "%s: %s from %s, beside %s (%.1f um)" $macro $macro_clock_buffer \
    [$parent getName] [$leaf_buffer getName] [expr {$best_distance / double($units)}]]
}
puts [join $macro_buffers \n]

# CLOCKS WITHOUT A TREE
# The builder may leave a clock of a few registers on its bare port net,
# which sign-off counts as no tree. Such a clock gets one buffer.
set mended_clocks {}
foreach port $clock_ports {
  set net [[$block findBTerm $port] getNet]
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|ICG)} $master]} {
      incr registers
    }
  }
  if {$registers > 0} {
    insert_buffer -net [get_nets [$net getName]] -buffer_cell [lindex $clock_buffers 0] \
      -buffer_name ${port}_tree -net_name ${port}_tree
    lappend mended_clocks $port
  }
}

# SCAN ORDER
source flow/scan_order.tcl
scan_leaf_tables $block $layout_dir/scan_cells_all.tsv $layout_dir/scan_places_cts.tsv $layout_dir/scan_leaves.tsv
puts [exec python3 flow/scan_chains.py --cells $layout_dir/scan_cells_all.tsv --places $layout_dir/scan_places_cts.tsv \
  --floorplan $layout_dir/floorplan.json --chains $layout_dir/scan_chains.txt --leaves $layout_dir/scan_leaves.tsv]
restitch_scan_chains $block $layout_dir/scan_chains_placed.txt $layout_dir/scan_chains.txt \
  [[ord::get_db] findMaster $scan_lockup]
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
  if {[[$inst getMaster] getType] in {BLOCK CORE_WELLTAP}} {
    continue
  }
  incr cells
  if {[string match *_SL $master]} {
    incr slvt_cells
  }
  if {[regexp {^(clkbuf|clk_root|macro_clkbuf)} [$inst getName]]} {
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
puts $figures [format {{"modes": {%s}, "cells": %d, "instances": %d, "clock_buffers": %d, "slvt_pct": %.2f, "slvt_limit_pct": %.1f, "utilization_pct": %.2f, "mended_clocks": [%s]}} \
  [join $scene_figures ", "] $cells [llength [$block getInsts]] $clock_buffer_count $slvt_pct $slvt_limit_pct \
  [expr {100.0 * [rsz::utilization]}] [join [lmap port $mended_clocks {format {"%s"} $port}] ", "]]
close $figures
if {$slvt_pct > $slvt_limit_pct} {
  error [format "SLVT share %.1f%% over the limit of %.1f%%" $slvt_pct $slvt_limit_pct]
}

report_spares $block cts $layout_dir/spares_cts.json
write_db $layout_dir/7_cts.odb
