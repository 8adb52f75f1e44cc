source flow/e8/settings.tcl
source flow/spare_count.tcl
source flow/e8/clock_arrival.tcl
source $::env(LAYOUT_DIR)/engine_clock.tcl
set layout_dir $::env(LAYOUT_DIR)
set sdc_dir [file dirname $::env(LAYOUT_SDC)]

# DESIGN, MODES AND CORNERS
# The engine has a Liberty view of each mode and corner.
foreach lib [concat $slow_libs $fast_libs $macro_libs] {
  read_liberty $lib
}
foreach mode $flow_modes {
  foreach corner {ss ff} {
    read_liberty [engine_liberty $mode $corner]
  }
}
read_db $layout_dir/6_placed.odb
# The constraints hold scan_en by case analysis in every mode, and the timer
# then gives its tree ideal slews, which repair never sees. The flow frees it,
# with no path timed from it, so that repair reaches the tree as sign-off sees it.
foreach mode $flow_modes {
  read_sdc -mode $mode $sdc_dir/$mode.sdc
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}
foreach mode $flow_modes {
  define_scene ${mode}_ss -mode $mode -liberty [concat $slow_libs $macro_libs [list [engine_liberty $mode ss]]]
  define_scene ${mode}_ff -mode $mode -liberty [concat $fast_libs $macro_libs [list [engine_liberty $mode ff]]]
}
source $rc_script
set_wire_rc -signal -layers $signal_wire_layers
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $top_clock_layers
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# MACRO AND ENGINE CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the flops. Their clock pins leave the net here and go back on the
# register tree once it is built. The engines stay on: the builder balances
# them by the clock tree delay of their timing view, which brings branches
# of the tree near each engine early enough to tap (engine taps below).
set macro_clock_iterms {}
set engine_clock_iterms {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
      set port [lindex [[$iterm getNet] getBTerms] 0]
      if {[[$inst getMaster] getName] eq $engine_master} {
        lappend engine_clock_iterms $iterm
        continue
      }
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

# REGISTER TREE NETS
# Nets of a clock found from its port through the tree's buffers, with the
# place of their driver and whether registers hang on them. Nets behind
# clock gates are left out.
proc tree_nets {block port} {
  set found {}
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
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] x y
      lappend found [list $net $x $y $registers]
    }
  }
  return $found
}

# MACROS ON THE REGISTER TREE
# A macro clock pin loads as much as half a leaf of flops. Each macro gets a
# buffer beside the leaf buffer nearest to its clock pin, driven by the same
# net, so it is clocked with the flops around it. The buffer is the strongest
# of the tree's, since a copy of the leaf buffer clocked the register files'
# two clock pins late in the base.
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
  foreach entry [tree_nets $block $port] {
    lassign $entry net x y registers
    if {$registers == 0} {
      continue
    }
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

# ENGINE TAPS
# The timing view's clock tree delay stops short of the engine's latency as
# its own clock report gives it (derates included), so each engine leaves
# the branch that the builder made and takes a tap of its own. The branches'
# buffers, which then drive nothing, go when the chains are stitched again.
foreach iterm $engine_clock_iterms {
  $iterm disconnect
}

# Each engine's registers are clocked its own latency after its clk pin, so
# the pin is driven from a tap of the top's tree that leads the mean of the
# top's registers by that latency. A tap is a tree net, a buffer beside the
# net's driver, repeaters at even steps along the way to the pin, and a
# buffer beside the pin, so that the pin sees a sharp edge and the arrival
# depends on buffers more than on how the wire is routed. The size of the
# first buffer sets the arrival finer than a whole buffer. The buffers'
# delays (settings) are estimates: the choice is timed, and made again from
# what each engine's tap was seen to give, until every pin is within half
# the engine's own tolerance of its aim. What a tap was seen to give
# corrects the estimates on its own tree net alone, since it says little of
# another; a tap keeps its net while some choice of buffers on it is
# foreseen to do, and each engine keeps the best tap that it was seen with.
set_mode func
set_propagated_clock [all_clocks]
set scene func_ss
set engine_latency [dict get $engine_clock_mean func]
lassign $engine_tap_buffers strong_buffer strong_delay

proc tap_model {arrival stages first distance} {
  expr {$arrival + [dict get $::engine_tap_buffers $first] + ($stages - 1) * $::strong_delay + $::tap_wire_delay * $distance}
}

# The buffers of a tap beyond its first go on the free site of a row
# nearest to their aim, and are held there, so that legalizing moves the
# logic around them and not the buffers. Rows may stop short of the gaps
# between engine rows. Sites that taps, well taps and other held cells
# take are passed over.
set held_sites [dict create]
set blocked_boxes [lmap blockage [$block getBlockages] {
  set box [$blockage getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend held_sites [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
}

proc nearest_site {block inst x y} {
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set low [$box xMin]
    set high [expr {[$box xMax] - $width}]
    if {$high < $low} {
      continue
    }
    set want [expr {min(max($x - $width / 2, $low), $high)}]
    set row_y [$box yMin]
    set blocked 0
    foreach blocked_box $::blocked_boxes {
      lassign $blocked_box b0 b1 b2 b3
      if {$row_y >= $b1 && [$box yMax] <= $b3 && $want < $b2 && $b0 < $want + $width} {
        set blocked 1
      }
    }
    if {$blocked} {
      continue
    }
    set start [expr {$low + int(($want - $low) / $site) * $site}]
    set span [expr {int(ceil($width / double($site))) * $site}]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
      set site_x [expr {$start + $step * $span}]
      if {$site_x < $low || $site_x > $high} {
        continue
      }
      set free 1
      if {[dict exists $::held_sites $row_y]} {
        foreach held [dict get $::held_sites $row_y] {
          lassign $held held_low held_high
          if {$site_x < $held_high && $held_low < $site_x + $width} {
            set free 0
            break
          }
        }
      }
      if {!$free} {
        continue
      }
      set distance [expr {abs($site_x + $width / 2 - $x) + abs(($row_y + [$box yMax]) / 2 - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $site_x $row_y [$row getOrient]]
      }
      break
    }
  }
  return [lrange $best 1 end]
}

# The tree's nets are held once it is tuned (below); a tap made later lets
# go of its tree net while it is joined to it.
proc build_tap {block engine_iterm net stages first x y pin_x pin_y} {
  set units [$block getDbUnitsPerMicron]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $engine_iterm connect $net
  set buffers {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set cell [expr {$stage == 1 ? $first : $::strong_buffer}]
    set buffer [insert_buffer -load_pins [list [sta::db_to_sta_pin $engine_iterm]] -buffer_cell $cell \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] -buffer_name engine_tap -net_name engine_clk]
    set buffer [$block findInst [get_full_name $buffer]]
    if {$stage > 1} {
      set share [expr {($stage - 1) / double($stages - 1)}]
      set site [nearest_site $block $buffer [expr {$x + $share * ($pin_x - $x)}] [expr {$y + $share * ($pin_y - $y)}]]
      lassign $site site_x site_y orient
      $buffer setOrient $orient
      $buffer setLocation $site_x $site_y
      $buffer setPlacementStatus FIRM
      dict lappend ::held_sites $site_y [list $site_x [expr {$site_x + [[$buffer getMaster] getWidth]}] [$buffer getName]]
    }
    lappend buffers $buffer
  }
  $net setDoNotTouch $held
  return $buffers
}

proc remove_tap {engine_iterm buffers} {
  set pin_net [$engine_iterm getNet]
  if {$pin_net ne "NULL"} {
    $pin_net setDoNotTouch 0
  }
  $engine_iterm disconnect
  foreach buffer $buffers {
    $buffer setDoNotTouch 0
  }
  foreach buffer $buffers {
    set input [[$buffer findITerm A] getNet]
    if {$input ne "NULL"} {
      set held [$input isDoNotTouch]
      $input setDoNotTouch 0
      [$buffer findITerm A] disconnect
      $input setDoNotTouch $held
    }
    set row_y [[$buffer getBBox] yMin]
    if {[dict exists $::held_sites $row_y]} {
      dict set ::held_sites $row_y [lsearch -all -inline -not -index 2 -exact [dict get $::held_sites $row_y] [$buffer getName]]
    }
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL"} {
      $output setDoNotTouch 0
    }
    odb::dbInst_destroy $buffer
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }
}

set pin_places [dict create]
foreach iterm $engine_clock_iterms {
  set box [$iterm getBBox]
  dict set pin_places [[$iterm getInst] getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
}
# One pass of tuning: taps are made or changed, timed, and kept at their
# best. With new_nets 0 a tap keeps its tree net and changes its buffers alone.
proc tune_taps {rounds new_nets} {
  global block units engine_clock_iterms scene engine_latency taps corrections best_taps pin_places
  global engine_tap_buffers tap_repeater_spacing tap_stages engine_clock_tolerance
  set best_taps [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set top_mean [register_mean_arrival clk $scene]
    set aim [expr {$top_mean - $engine_latency}]
    set options {}
    foreach entry [tree_nets $block clk] {
      lassign $entry net x y
      set driver [$net getFirstOutput]
      if {[string match engine_tap* [[$driver getInst] getName]]} {
        continue
      }
      set arrival [clock_arrival [sta::db_to_sta_pin $driver] clk $scene]
      if {$arrival ne {}} {
        lappend options [list $net $x $y $arrival]
      }
    }

    set mean_correction 0.0
    if {[dict size $corrections] > 0} {
      set mean_correction [expr {[tcl::mathop::+ {*}[dict values $corrections]] / [dict size $corrections]}]
    }
    set changed 0
    foreach iterm $engine_clock_iterms {
      set engine [[$iterm getInst] getName]
      lassign [dict get $pin_places $engine] pin_x pin_y
      set correction [expr {[dict exists $corrections $engine] ? [dict get $corrections $engine] : 0.0}]
      set current_net [expr {[dict exists $taps $engine] ? [lindex [dict get $taps $engine] 0] : {}}]
      set best {}
      set best_here {}
      foreach option $options {
        lassign $option net x y arrival
        if {!$new_nets && $current_net ne {} && $net ne $current_net} {
          continue
        }
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($units)}]
        set fewest [expr {max(2, 1 + int(ceil($distance / $tap_repeater_spacing)))}]
        for {set stages $fewest} {$stages <= $fewest + $tap_stages} {incr stages} {
          foreach first [dict keys $engine_tap_buffers] {
            set predicted [expr {[tap_model $arrival $stages $first $distance] + ($net eq $current_net ? $correction : $mean_correction)}]
            set cost [expr {abs($predicted - $aim) + 0.05 * $distance + 1.0 * $stages}]
            if {$best eq {} || $cost < [lindex $best 0]} {
              set best [list $cost $net $x $y $stages $first $arrival $distance $predicted]
            }
            if {$net eq $current_net && ($best_here eq {} || $cost < [lindex $best_here 0])} {
              set best_here [list $cost $net $x $y $stages $first $arrival $distance $predicted]
            }
          }
        }
      }
      if {$best_here ne {} && abs([lindex $best_here end] - $aim) <= $engine_clock_tolerance / 2.0} {
        set best $best_here
      }
      lassign $best cost net x y stages first arrival distance
      if {[dict exists $taps $engine]} {
        lassign [dict get $taps $engine] old_net old_stages old_first buffers measured
        if {($measured ne {} && abs($measured - $aim) <= $engine_clock_tolerance / 2.0)
            || ($old_net eq $net && $old_stages == $stages && $old_first eq $first)} {
          continue
        }
        remove_tap $iterm $buffers
      }
      set buffers [build_tap $block $iterm $net $stages $first $x $y $pin_x $pin_y]
      dict set taps $engine [list $net $stages $first $buffers {} [tap_model $arrival $stages $first $distance]]
      incr changed
    }

    detailed_placement
    estimate_parasitics -placement
    set top_mean [register_mean_arrival clk $scene]
    set aim [expr {$top_mean - $engine_latency}]
    set worst 0.0
    set tap_report {}
    foreach iterm $engine_clock_iterms {
      set engine [[$iterm getInst] getName]
      lassign [dict get $taps $engine] net stages first buffers measured model
      set measured [clock_arrival [sta::db_to_sta_pin $iterm] clk $scene]
      dict set taps $engine [list $net $stages $first $buffers $measured $model]
      # A tap set back to its best by the last pass has no model until it
      # is built again, and keeps its last correction.
      if {$model ne {}} {
        dict set corrections $engine [expr {$measured - $model}]
      }
      set worst [expr {max($worst, abs($measured - $aim))}]
      if {![dict exists $best_taps $engine] || abs($measured - $aim) < [lindex [dict get $best_taps $engine] 0]} {
        dict set best_taps $engine [list [expr {abs($measured - $aim)}] $stages $first $net]
      }
      lappend tap_report [format "  %s: pin at %.1f ps, %+.1f ps from the aim, %d buffers (%s first) from %s" $engine \
        $measured [expr {$measured - $aim}] $stages [regsub {_ASAP7.*} $first {}] [$net getName]]
    }
    puts [format "engine taps, round %d: %d taps made, top registers' mean %.1f ps, aim %.1f ps (latency %.1f ps), worst error %.1f ps" \
      $round $changed $top_mean $aim $engine_latency $worst]
    puts [join $tap_report \n]
    if {$worst <= $engine_clock_tolerance / 2.0} {
      break
    }
  }
  set restored 0
  foreach iterm $engine_clock_iterms {
    set engine [[$iterm getInst] getName]
    lassign [dict get $taps $engine] net stages first buffers
    lassign [dict get $best_taps $engine] error best_stages best_first best_net
    if {$best_stages != $stages || $best_first ne $first || $best_net ne $net} {
      remove_tap $iterm $buffers
      set driver [[$best_net getFirstOutput] getInst]
      lassign [$driver getLocation] x y
      lassign [dict get $pin_places $engine] pin_x pin_y
      dict set taps $engine [list $best_net $best_stages $best_first \
        [build_tap $block $iterm $best_net $best_stages $best_first $x $y $pin_x $pin_y]]
      incr restored
    }
  }
  if {$restored > 0} {
    detailed_placement
    estimate_parasitics -placement
    set aim [expr {[register_mean_arrival clk $scene] - $engine_latency}]
    set worst 0.0
    foreach iterm $engine_clock_iterms {
      set worst [expr {max($worst, abs([clock_arrival [sta::db_to_sta_pin $iterm] clk $scene] - $aim))}]
    }
    puts [format "engine taps: %d set back to their best, worst error %.1f ps" $restored $worst]
  }
  return $worst
}

set taps [dict create]
set corrections [dict create]
set best_taps [dict create]
set worst [tune_taps $tap_rounds 1]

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
# The base's order by leaf cluster, with the engine segments at the chain starts
source flow/scan_order.tcl
scan_leaf_tables $block $layout_dir/scan_cells_all.tsv $layout_dir/scan_places_cts.tsv $layout_dir/scan_leaves.tsv
puts [exec python3 flow/e8/scan_chains.py --cells $layout_dir/scan_cells_all.tsv --places $layout_dir/scan_places_cts.tsv \
  --floorplan $layout_dir/floorplan.json --engine-chains $::env(E8_ENGINE_CHAINS) --chains $layout_dir/scan_chains.txt \
  --leaves $layout_dir/scan_leaves.tsv]
restitch_scan_chains $block $layout_dir/scan_chains_placed.txt $layout_dir/scan_chains.txt \
  [[ord::get_db] findMaster $scan_lockup]
detailed_placement

# CONSTRAINTS BEHIND THE TREE
# The SDC takes its port budgets from the mean clock arrival once the tree is built.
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

# TREE HELD
# Timing repair would change the tree a little where it gains, which moves
# the top's registers away from the engines' taps, so every buffer and net
# of the clk tree is held from here on.
set held_tree 0
foreach entry [tree_nets $block clk] {
  set net [lindex $entry 0]
  $net setDoNotTouch 1
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    [$driver getInst] setDoNotTouch 1
    incr held_tree
  }
}
puts "clk tree held: $held_tree buffers"

# TIMING REPAIR
estimate_parasitics -placement
report_clock_latency -clock clk -scenes func_ss
repair_timing -setup -setup_margin $setup_margin

# Setup repair changes the tree a little, so each tap is tuned again on its
# own net before hold repair, which must see the taps as they stay.
set worst [tune_taps 3 0]

# The taps are held as they are and where they stand through the repairs
# and legalizing that follow.
dict for {engine tap} $taps {
  foreach buffer [lindex $tap 3] {
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    [[$buffer findITerm Y] getNet] setDoNotTouch 1
  }
}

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
  if {[regexp {^(clkbuf|clk_root|macro_clkbuf|engine_tap)} [$inst getName]]} {
    incr clock_buffer_count
  }
}
set slvt_pct [expr {100.0 * $slvt_cells / $cells}]
set scene_figures {}
foreach mode $flow_modes {
  lappend scene_figures [format {"%s": {"setup_wns_ss_ps": %.1f, "setup_tns_ss_ps": %.1f, "hold_wns_ff_ps": %.1f, "hold_tns_ff_ps": %.1f, "hold_wns_ss_ps": %.1f}} \
    $mode [sta::worst_slack -max -scene ${mode}_ss] [sta::total_negative_slack -max -scene ${mode}_ss] \
    [sta::worst_slack -min -scene ${mode}_ff] [sta::total_negative_slack -min -scene ${mode}_ff] \
    [sta::worst_slack -min -scene ${mode}_ss]]
}
set figures [open $layout_dir/cts.json w]
puts $figures [format {{"modes": {%s}, "cells": %d, "instances": %d, "clock_buffers": %d, "engine_taps": %d, "tap_worst_error_ps": %.1f, "slvt_pct": %.2f, "slvt_limit_pct": %.1f, "utilization_pct": %.2f, "mended_clocks": [%s]}} \
  [join $scene_figures ", "] $cells [llength [$block getInsts]] $clock_buffer_count [dict size $taps] $worst $slvt_pct \
  $slvt_limit_pct [expr {100.0 * [rsz::utilization]}] [join [lmap port $mended_clocks {format {"%s"} $port}] ", "]]
close $figures
if {$slvt_pct > $slvt_limit_pct} {
  error [format "SLVT share %.1f%% over the limit of %.1f%%" $slvt_pct $slvt_limit_pct]
}

report_spares $block cts $layout_dir/spares_cts.json
write_db $layout_dir/7_cts.odb
