# SCAN ORDER BY LEAF CLUSTER
# The chains were stitched in placement order before the clock tree existed.
# A shift path between flops of two leaf nets carries the skew between them,
# and in run r5 such paths took 2,519 hold buffers, while paths inside one
# leaf took none. Once the tree is built, the chains are ordered again so
# that the flops of one leaf follow each other, and stitched anew.

proc scan_leaf_tables {block cells_path places_path leaves_path} {
  set units [$block getDbUnitsPerMicron]
  set cells [open $cells_path]
  set places [open $places_path w]
  set leaves [open $leaves_path w]
  while {[gets $cells line] >= 0} {
    set name [lindex [split $line \t] 0]
    set flop [$block findInst $name]
    lassign [$flop getLocation] x y
    puts $places [format "%s\t%.3f\t%.3f" $name [expr {$x / double($units)}] [expr {$y / double($units)}]]
    set net [[$flop findITerm CLK] getNet]
    lassign [[[$net getFirstOutput] getInst] getLocation] leaf_x leaf_y
    puts $leaves [format "%s\t%s\t%.3f\t%.3f" $name [$net getName] \
      [expr {$leaf_x / double($units)}] [expr {$leaf_y / double($units)}]]
  }
  close $cells
  close $places
  close $leaves
}

proc read_scan_chains {path} {
  set elements {}
  set chains [open $path]
  while {[gets $chains line] >= 0} {
    if {[string match #* $line] || $line eq {}} {
      continue
    }
    lappend elements [split $line \t]
  }
  close $chains
  return $elements
}

# Buffers and inverters that repair put on the old chain wires drive
# nothing once the scan inputs have left them.
proc remove_unloaded_buffers {block} {
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set output [$inst getFirstOutput]
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set changed 1
    }
  }
  return $removed
}

proc restitch_scan_chains {block old_path new_path lockup_master} {
  set old [read_scan_chains $old_path]
  set new [read_scan_chains $new_path]

  # Chain starts: the net at the first flop's scan input, behind the scan_in buffer
  set start_net [dict create]
  foreach element $old {
    lassign $element chain kind name
    if {$kind eq "flop" && ![dict exists $start_net $chain]} {
      dict set start_net $chain [[[$block findInst $name] findITerm SI] getNet]
    }
  }

  # Old links
  foreach element $old {
    lassign $element chain kind name
    if {$kind eq "flop"} {
      [[$block findInst $name] findITerm SI] disconnect
    } elseif {$kind eq "gate"} {
      [[$block findInst $name] findITerm A] disconnect
    } elseif {$kind eq "lockup"} {
      set latch [$block findInst $name]
      set latch_net [[$latch findITerm Q] getNet]
      odb::dbInst_destroy $latch
      odb::dbNet_destroy $latch_net
    }
  }

  # New links
  set lockups 0
  foreach element $new {
    lassign $element chain kind name
    switch $kind {
      in {
        set previous_net [dict get $start_net $chain]
      }
      flop {
        set flop [$block findInst $name]
        [$flop findITerm SI] connect $previous_net
        set previous_net [[$flop findITerm QN] getNet]
        set previous_flop $flop
      }
      lockup {
        set latch [odb::dbInst_create $block $lockup_master $name]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
        set previous_net [odb::dbNet_create $block ${name}_q]
        [$latch findITerm Q] connect $previous_net
        $latch setLocation {*}[$previous_flop getLocation]
        $latch setPlacementStatus PLACED
        incr lockups
      }
      gate {
        [[$block findInst $name] findITerm A] connect $previous_net
      }
    }
  }
  set removed [remove_unloaded_buffers $block]
  puts "scan chains stitched again: $lockups lockup latches, $removed unloaded buffers removed"
}
