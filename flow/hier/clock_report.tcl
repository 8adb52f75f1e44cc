source flow/hier/design.tcl
set output $::env(HIER_CLOCK_JSON)
set limit $insertion_limit
if {[info exists ::env(HIER_CLOCK_LIMIT)] && $::env(HIER_CLOCK_LIMIT) ne ""} {
  set limit $::env(HIER_CLOCK_LIMIT)
}
set clock clk

# SINKS BY GROUP
# Register clock pins inside an engine, the top's own, and the macros' clock
# pins, which sit at the top.
set macro_pins {}
foreach master $macro_masters {
  foreach inst [get_cells -quiet -filter "ref_name == $master" *] {
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[get_property $pin lib_pin_name] in $macro_clock_pins} {
        lappend macro_pins $pin
      }
    }
  }
}

proc sink_group {pin_name} {
  foreach name $::engine_names {
    if {[string first "$name/" $pin_name] == 0} {
      return engine
    }
  }
  return top
}

# LATENCY AT EACH SINK
# Late arrival of the rising clock edge, from the scene's own paths. A sink
# without such a path is counted as untimed.
proc sink_latencies {clock scene pins} {
  set found {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_scene path_clock]
          && $path_scene eq $scene && $path_clock eq $clock} {
        dict set found [get_full_name $pin] [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  return $found
}

proc spread {times} {
  if {[llength $times] == 0} {
    return [list 0 0.0 0.0 0.0]
  }
  set times [lsort -real $times]
  list [llength $times] [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]
}

# FIGURES BY MODE
set failures {}
set mode_figures {}
foreach mode $sdc_modes {
  set_mode $mode
  set scene ${mode}_ss
  set pins [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    dict set pins [get_full_name $pin] $pin
  }
  foreach pin $macro_pins {
    dict set pins [get_full_name $pin] $pin
  }
  set latencies [sink_latencies $clock $scene [dict values $pins]]
  set untimed [expr {[dict size $pins] - [dict size $latencies]}]

  set groups [dict create engine {} top {} macro {}]
  set macro_names [lmap pin $macro_pins {get_full_name $pin}]
  set latest 0.0
  set latest_pin ""
  set latest_engine 0.0
  set latest_engine_pin ""
  dict for {name time} $latencies {
    if {$name in $macro_names} {
      dict lappend groups macro $time
    } else {
      set group [sink_group $name]
      dict lappend groups $group $time
      if {$group eq "engine" && $time > $latest_engine} {
        set latest_engine $time
        set latest_engine_pin $name
      }
    }
    if {$time > $latest} {
      set latest $time
      set latest_pin $name
    }
  }

  lassign [spread [dict get $groups engine]] engine_count engine_early engine_mean engine_late
  lassign [spread [dict get $groups top]] top_count top_early top_mean top_late
  lassign [spread [dict get $groups macro]] macro_count macro_early macro_mean macro_late
  set all_times [dict values $latencies]
  set earliest [expr {[llength $all_times] ? [tcl::mathfunc::min {*}$all_times] : 0.0}]
  set skew [expr {$latest - $earliest}]
  set engine_offset [expr {$engine_count && $top_count ? $engine_mean - $top_mean : 0.0}]
  set macro_offset [expr {$macro_count && $top_count ? $macro_mean - $top_mean : 0.0}]
  puts [format "%-8s insertion %.1f ps at %s, skew %.1f ps over %d sinks, %d untimed" \
    $mode $latest $latest_pin $skew [dict size $latencies] $untimed]
  if {$engine_count} {
    puts [format "%-8s engine flops %d: %.1f to %.1f ps, mean %.1f, %+.1f ps from the top's; deepest %s" \
      $mode $engine_count $engine_early $engine_late $engine_mean $engine_offset $latest_engine_pin]
  }
  puts [format "%-8s top flops %d: %.1f to %.1f ps, mean %.1f" $mode $top_count $top_early $top_late $top_mean]
  puts [format "%-8s macro clock pins %d: %.1f to %.1f ps, mean %.1f, %+.1f ps from the top's flops" \
    $mode $macro_count $macro_early $macro_late $macro_mean $macro_offset]

  lappend mode_figures [format {"%s": {"sinks": %d, "untimed_sinks": %d, "insertion_ps": %.1f, "latest_sink": "%s", "engine_insertion_ps": %.1f, "latest_engine_sink": "%s", "skew_ps": %.1f, "engine": [%d, %.1f, %.1f, %.1f], "top": [%d, %.1f, %.1f, %.1f], "macro": [%d, %.1f, %.1f, %.1f], "engine_less_top_ps": %.1f, "macro_less_top_ps": %.1f}} \
    $mode [dict size $latencies] $untimed $latest [string map {\\ \\\\ \" \\\"} $latest_pin] \
    $latest_engine [string map {\\ \\\\ \" \\\"} $latest_engine_pin] $skew \
    $engine_count $engine_early $engine_mean $engine_late $top_count $top_early $top_mean $top_late \
    $macro_count $macro_early $macro_mean $macro_late $engine_offset $macro_offset]

  if {[dict size $latencies] == 0} {
    lappend failures "$mode: no sink of $clock is timed"
  }
  if {$untimed > 0} {
    lappend failures "$mode: $untimed sinks of $clock untimed"
  }
  if {[llength $engine_names] > 0 && $engine_count == 0} {
    lappend failures "$mode: no engine flop of $clock is timed"
  }
  if {$macro_count == 0} {
    lappend failures "$mode: no macro clock pin of $clock is timed"
  }
  if {$latest > $limit} {
    lappend failures [format "%s: insertion delay of %s %.1f ps at %s over the limit of %s ps" $mode $clock $latest $latest_pin $limit]
  }
}

set file [open $output w]
puts $file [format {{"clock": "%s", "corner": "SS", "engines": %d, "limit_ps": %s, "modes": {%s}, "pass": %s}} \
  $clock [llength $engine_names] $limit [join $mode_figures ", "] [expr {[llength $failures] ? "false" : "true"}]]
close $file

if {[llength $failures] > 0} {
  error [join $failures \n]
}
