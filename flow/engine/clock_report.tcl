source flow/engine/settings.tcl
set sdc_dir [file dirname $::env(LAYOUT_SDC)]
set database $::env(CLOCK_REPORT_DB)
set parasitics $::env(CLOCK_REPORT_PARASITICS)   ;# a SPEF file, or placement for an estimate
set output $::env(CLOCK_REPORT_JSON)
set target $clock_latency_target
if {[info exists ::env(CLOCK_REPORT_TARGET)]} {
  set target $::env(CLOCK_REPORT_TARGET)
}
set clock clk

# DESIGN AT SS, EVERY MODE
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $database
foreach mode $sdc_modes {
  set_mode $mode
  define_scene ${mode}_ss -mode $mode -liberty $slow_libs
}
source $rc_script
if {$parasitics eq "placement"} {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}
set ::clock_tree_built 1
foreach mode $sdc_modes {
  read_sdc -mode $mode $sdc_dir/$mode.sdc
}

# LATENCY AT EACH SINK
# Late arrival of the rising clock edge at every register clock pin, from
# the scene's own paths. A sink without such a path is counted as untimed.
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

# FIGURES BY MODE
# The top drives clk from a tap that leads its own leaves by the target, so
# the mean latency must lie within the tolerance of the target, and the
# spread of the sinks within the tree's skew bound.
set failures {}
set mode_figures {}
foreach mode $sdc_modes {
  set_mode $mode
  set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  set latencies [sink_latencies $clock ${mode}_ss $pins]
  set sinks [dict size $latencies]
  if {$sinks == 0} {
    lappend failures "$mode: no sink of $clock is timed"
    continue
  }
  set times [lsort -real [dict values $latencies]]
  set earliest [lindex $times 0]
  set latest [lindex $times end]
  set mean [expr {[tcl::mathop::+ {*}$times] / $sinks}]
  set skew [expr {$latest - $earliest}]
  puts [format "%-8s sinks %5d (untimed %d)  insertion %.1f ps  earliest %.1f  mean %.1f  skew %.1f ps  target %s +- %s ps" \
    $mode $sinks [expr {[llength $pins] - $sinks}] $latest $earliest $mean $skew $target $clock_latency_tolerance]
  lappend mode_figures [format {"%s": {"sinks": %d, "untimed_sinks": %d, "insertion_ps": %.1f, "earliest_ps": %.1f, "mean_ps": %.1f, "skew_ps": %.1f}} \
    $mode $sinks [expr {[llength $pins] - $sinks}] $latest $earliest $mean $skew]
  if {[llength $pins] != $sinks} {
    lappend failures [format "%s: %d sinks of %s untimed" $mode [expr {[llength $pins] - $sinks}] $clock]
  }
  if {abs($mean - $target) > $clock_latency_tolerance} {
    lappend failures [format "%s: mean latency of %s %.1f ps, more than %s ps from the target of %s ps" \
      $mode $clock $mean $clock_latency_tolerance $target]
  }
  if {$skew > $clock_max_skew} {
    lappend failures [format "%s: skew of %s %.1f ps over %s ps" $mode $clock $skew $clock_max_skew]
  }
}

set figures [open $output w]
puts $figures [format {{"clock": "%s", "corner": "SS", "database": "%s", "parasitics": "%s", "target_ps": %s, "tolerance_ps": %s, "max_skew_ps": %s, "modes": {%s}, "pass": %s}} \
  $clock $database $parasitics $target $clock_latency_tolerance $clock_max_skew [join $mode_figures ", "] \
  [expr {[llength $failures] ? "false" : "true"}]]
close $figures

if {[llength $failures] > 0} {
  error [join $failures \n]
}
