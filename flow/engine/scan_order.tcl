# SEGMENT ORDER BY LEAF CLUSTER
# As in the base, the segments are ordered again once the tree is built, so
# that the flops of one leaf follow each other. A segment ends on its last
# flop, so the end of the segment (the port buffer of scan_out, or the port)
# moves to the new last flop.
source flow/scan_order.tcl

# The pin where a segment's last flop hands over to scan_out, found back from
# the port. It is the pin nearest to the flop whose cells up to the port
# serve the port alone and invert an even number of times, so that the new
# last flop drives scan_out with the old polarity. Cells that also drive
# logic stay with the old flop.
proc segment_end {block port} {
  set sink [$block findBTerm $port]
  set net [$sink getNet]
  set best $sink
  set inversions 0
  set alone 1
  for {set step 0} {$step < 16} {incr step} {
    if {$alone && $inversions % 2 == 0} {
      set best $sink
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 1} {
      set alone 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      error "$port: no driver found back from the port"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {$inversions % 2} {
        error "$port: inverted from [$inst getName]"
      }
      return $best
    }
    if {![regexp {^(BUF|INV)} $master]} {
      error "$port: [$inst getName] ($master) between the port and its scan flop"
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    set sink [$inst findITerm A]
    set net [$sink getNet]
  }
  error "$port: no scan flop within 16 cells of the port"
}

proc restitch_engine_segments {block old_path new_path} {
  set old [read_scan_chains $old_path]
  set new [read_scan_chains $new_path]

  # Segment starts and ends
  set start_net [dict create]
  set end_sink [dict create]
  foreach element $old {
    lassign $element chain kind name
    if {$kind eq "flop" && ![dict exists $start_net $chain]} {
      dict set start_net $chain [[[$block findInst $name] findITerm SI] getNet]
    }
    if {$kind eq "out"} {
      dict set end_sink $chain [segment_end $block $name]
    }
  }

  # Old links
  foreach element $old {
    lassign $element chain kind name
    if {$kind eq "flop"} {
      [[$block findInst $name] findITerm SI] disconnect
    }
  }
  dict for {chain sink} $end_sink {
    $sink disconnect
  }

  # New links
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
      }
      out {
        [dict get $end_sink $chain] connect $previous_net
      }
    }
  }
  set removed [remove_unloaded_buffers $block]
  puts "scan segments stitched again: $removed unloaded buffers removed"
}
