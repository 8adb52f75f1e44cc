# Spare cells by master after a stage, with the gates still tied and open,
# the gates still kept, and the flops on a clock net.
proc report_spares {block stage path} {
  set counts [dict create]
  set gates 0
  set tied 0
  set open 0
  set kept 0
  set flops 0
  set clocked 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    dict incr counts $master
    if {[regexp {^(TIE|SDFH)} $master]} {
      if {[string match SDFH* $master]} {
        incr flops
        set clock [[$inst findITerm CLK] getNet]
        if {$clock ne "NULL" && [llength [$clock getITerms]] > 1} {
          incr clocked
        }
      }
      continue
    }
    incr gates
    set inputs_tied 1
    set output_open 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low [$net getName]])} {
        set inputs_tied 0
      }
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
        set output_open 0
      }
    }
    incr tied $inputs_tied
    incr open $output_open
    incr kept [$inst isDoNotTouch]
  }
  set total 0
  set entries {}
  foreach master [lsort [dict keys $counts]] {
    lappend entries [format {"%s": %d} $master [dict get $counts $master]]
    incr total [dict get $counts $master]
  }
  set output [open $path w]
  puts $output [format {{"stage": "%s", "cells": %d, "gates": %d, "gates_tied": %d, "gates_open": %d, "gates_kept": %d, "flops": %d, "flops_clocked": %d, "by_master": {%s}}} \
    $stage $total $gates $tied $open $kept $flops $clocked [join $entries {, }]]
  close $output
  puts "spares after $stage: $total cells, $gates gates ($tied tied, $open open, $kept kept), $flops flops ($clocked clocked)"
}
