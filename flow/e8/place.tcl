source flow/e8/settings.tcl
source flow/spare_count.tcl
set layout_dir $::env(LAYOUT_DIR)

# DESIGN AND CONSTRAINTS
read_db $layout_dir/5_stitch.odb
foreach lib [concat $slow_libs $macro_libs [list [engine_liberty func ss]]] {
  read_liberty $lib
}
read_sdc $::env(LAYOUT_SDC)
# The constraints hold scan_en by case analysis in every mode, and the timer
# then gives its tree ideal slews, which repair never sees. The flow frees it,
# with no path timed from it, so that repair reaches the tree as sign-off sees it.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
source $rc_script
set_wire_rc -signal -layers $signal_wire_layers
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS
# Every port that switches meets a buffer. buffer_ports leaves out ports under
# case analysis and the scan outputs, which scan_mode gates, so any port still
# without one gets it here. Tied outputs never switch.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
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
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer -buffer_name $stem -net_name $stem
    puts "port buffer added on $name"
  }
}

# BROADCAST TREES
# A net that reaches the same pin of several engines (context reads, memory
# read data, snapshot data, dispatch, configuration) gets a planned tree: one
# buffer beside its driver, and one for each engine column at the column's
# pin nearest to the driver, whose net runs straight down over the engines
# on M7. Global placement buffered these nets through the spine, where no
# tracks were left for the memory buses (global route overflowed by about
# three times there). Pins that face the spine from both columns (memory
# read and snapshot data) share one buffer and one net down the spine, as
# the floorplan fit counts them; a tree for each column put two wires on
# every such bit beside the spine. The trees are held, so later repair
# leaves them.
proc tree_loads {net} {
  set loads {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lappend buffers $inst
      lassign [tree_loads [[$inst getFirstOutput] getNet]] more_loads more_buffers
      lappend loads {*}$more_loads
      lappend buffers {*}$more_buffers
    } else {
      lappend loads $iterm
    }
  }
  return [list $loads $buffers]
}

set drivers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]] && ![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    lappend drivers $inst
  }
}
# The middle of the spine parts the two engine columns
set units [$block getDbUnitsPerMicron]
set engine_boxes [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $engine_master} continue
  list [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}]]
set engine_split [expr {([lindex $engine_boxes 0 1] + [lindex $engine_boxes end 0]) / 2.0 / $units}]
set spine_west [lindex $engine_boxes 0 1]
set spine_east [lindex $engine_boxes end 0]
set broadcast_nets 0
set broadcast_removed 0
foreach driver $drivers {
  foreach output [$driver getITerms] {
    set net [$output getNet]
    if {![$output isOutputSignal] || $net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    lassign [tree_loads $net] loads buffers
    set columns [dict create]
    foreach load $loads {
      set inst [$load getInst]
      if {[[$inst getMaster] getName] eq $engine_master} {
        set box [$load getBBox]
        if {[$box xMax] >= $spine_west && [$box xMin] <= $spine_east} {
          set side spine
        } else {
          set side [expr {[$box xMin] / double($units) < $engine_split ? "west" : "east"}]
        }
        dict lappend columns $side $load
      }
    }
    set engines [lsort -unique [lmap load [concat {*}[dict values $columns]] {[$load getInst] getName}]]
    if {[llength $engines] < $broadcast_engines} {
      continue
    }
    foreach buffer $buffers {
      set buffer_net [[$buffer getFirstOutput] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffer_net
      incr broadcast_removed
    }
    foreach load $loads {
      $load disconnect
      $load connect $net
    }
    lassign [$driver getLocation] driver_x driver_y
    set column_buffers {}
    dict for {side pins} $columns {
      set entry {}
      foreach pin $pins {
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$entry eq {} || $distance < [lindex $entry 0]} {
          set entry [list $distance $x $y]
        }
      }
      set buffer [insert_buffer -load_pins [lmap pin $pins {sta::db_to_sta_pin $pin}] -buffer_cell $broadcast_column_buffer \
        -location [list [expr {[lindex $entry 1] / double($units)}] [expr {[lindex $entry 2] / double($units)}]] \
        -buffer_name broadcast_column -net_name broadcast_column]
      lappend column_buffers [$block findInst [get_full_name $buffer]]
    }
    set root [insert_buffer -load_pins [lmap buffer $column_buffers {sta::db_to_sta_pin [$buffer findITerm A]}] \
      -buffer_cell $broadcast_root_buffer -location [list [expr {$driver_x / double($units)}] [expr {$driver_y / double($units)}]] \
      -buffer_name broadcast_root -net_name broadcast_root]
    foreach buffer [concat $column_buffers [list [$block findInst [get_full_name $root]]]] {
      $buffer setDoNotTouch 1
      [[$buffer findITerm Y] getNet] setDoNotTouch 1
    }
    incr broadcast_nets
  }
}
puts "broadcast trees: $broadcast_nets nets, $broadcast_removed buffers of global placement removed"
detailed_placement

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# REPAIR ON TRIAL GLOBAL ROUTES
# The estimate above takes every wire on M6 and M7, but global routing puts
# most of the spine's nets on M2 to M5 (attempt G: +45.7 ps placed, -186.3 ps
# on the first global routes). One repair on a trial route lets the spine's
# drivers grow before the tree is built; the routes themselves are dropped.
global_route -allow_congestion
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
puts [format "setup on trial global routes after repair: %.1f ps" [sta::worst_slack -max]]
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

# Utilization counts the top's cells, taps and macros, the engines among them,
# over the core, as sign-off does.
set units [$block getDbUnitsPerMicron]
set cells 0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * [$master getHeight] / double($units * $units)}]
  if {[$master getType] ni {BLOCK CORE_WELLTAP}} {
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($units * $units)}]
set figures [open $layout_dir/place.json w]
puts $figures [format {{"wns_ps": %.1f, "tns_ps": %.1f, "cells": %d, "instances": %d, "utilization_pct": %.2f, "scan_en_buffers": %d, "scan_en_largest_fanout": %d}} \
  [sta::worst_slack -max] [sta::total_negative_slack -max] $cells [llength [$block getInsts]] \
  [expr {100.0 * $used / $core_area}] $scan_en_buffers $scan_en_fanout]
close $figures

report_spares $block place $layout_dir/spares_place.json
write_db $layout_dir/6_placed.odb
write_def $layout_dir/marlin_cas_placed.def
write_verilog $layout_dir/marlin_cas_scan.v
