# Late arrival, in ps, of the rising edge of a clock at a pin in a scene,
# from the scene's own propagated clock paths; empty where none reaches it.
proc clock_arrival {pin clock scene} {
  set arrival {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_scene path_clock]
        && $path_scene eq $scene && $path_clock eq $clock} {
      set arrival [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return $arrival
}

# Clock pins of the top's own registers. The timer counts the engines among
# the registers, since their views have checks against clk.
proc top_register_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $::engine_master} {
      lappend pins $pin
    }
  }
  return $pins
}

# Mean late arrival at the clock pins of the top's own registers
proc register_mean_arrival {clock scene} {
  set times {}
  foreach pin [top_register_pins $clock] {
    set time [clock_arrival $pin $clock $scene]
    if {$time ne {}} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    error "no register of $clock is timed in $scene"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
