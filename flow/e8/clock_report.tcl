source flow/e8/settings.tcl
source flow/e8/clock_arrival.tcl
source $::env(LAYOUT_DIR)/engine_clock.tcl
set sdc_dir [file dirname $::env(LAYOUT_SDC)]
set database $::env(CLOCK_REPORT_DB)
set parasitics $::env(CLOCK_REPORT_PARASITICS)   ;# a SPEF file, or placement for an estimate
set output $::env(CLOCK_REPORT_JSON)
set limit $insertion_limit
if {[info exists ::env(CLOCK_REPORT_LIMIT)]} {
  set limit $::env(CLOCK_REPORT_LIMIT)
}
set clock clk

# DESIGN AT SS, EVERY MODE
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
foreach mode $sdc_modes {
  read_liberty [engine_liberty $mode ss]
}
read_db $database
foreach mode $sdc_modes {
  set_mode $mode
  define_scene ${mode}_ss -mode $mode -liberty [concat $slow_libs $macro_libs [list [engine_liberty $mode ss]]]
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

# MACRO AND ENGINE CLOCK PINS
set macro_clock_pin_objects {}
set engine_clock_pin_objects {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni $macro_clock_pins} {
        continue
      }
      if {[[$inst getMaster] getName] eq $engine_master} {
        lappend engine_clock_pin_objects [sta::db_to_sta_pin $iterm]
      } else {
        lappend macro_clock_pin_objects [sta::db_to_sta_pin $iterm]
      }
    }
  }
}

# LATENCY AT EACH SINK
# Late arrival of the rising clock edge at every register and macro clock pin,
# from the scene's own paths. A sink without such a path is counted as untimed.
proc sink_latencies {clock scene pins} {
  set found {}
  foreach pin $pins {
    set arrival [clock_arrival $pin $clock $scene]
    if {$arrival ne {}} {
      dict set found [get_full_name $pin] $arrival
    }
  }
  return $found
}

# FIGURES BY MODE
# The insertion delay of the top is its latest sink's latency, and the skew
# its spread from the earliest. An engine's registers are clocked its own
# latency after its pin (the partition's clock report), so the flat
# insertion delay counts the engine's latest register, and each pin must
# lead the top's mean by the engine's mean latency, within its tolerance.
set failures {}
set mode_figures {}
foreach mode $sdc_modes {
  set_mode $mode
  set pins [dict create]
  foreach pin [top_register_pins $clock] {
    dict set pins [get_full_name $pin] $pin
  }
  foreach pin $macro_clock_pin_objects {
    dict set pins [get_full_name $pin] $pin
  }
  set pins [dict values $pins]
  set latencies [sink_latencies $clock ${mode}_ss $pins]
  set sinks [dict size $latencies]
  if {$sinks == 0} {
    lappend failures "$mode: no sink of $clock is timed"
    continue
  }
  set times [lsort -real [dict values $latencies]]
  set earliest [lindex $times 0]
  set latest [lindex $times end]
  set latest_pin ""
  set macro_times {}
  set register_times {}
  dict for {pin time} $latencies {
    if {$time == $latest} {
      set latest_pin $pin
    }
    if {[get_property [get_cells -of_objects [get_pins $pin]] ref_name] in $macro_masters} {
      lappend macro_times $time
    } else {
      lappend register_times $time
    }
  }
  if {[llength $macro_times] == 0} {
    lappend failures "$mode: no macro clock pin of $clock is timed"
    continue
  }
  set macro_times [lsort -real $macro_times]
  set macro_mean [expr {[tcl::mathop::+ {*}$macro_times] / [llength $macro_times]}]
  set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]

  set engine_mean [dict get $engine_clock_mean $mode]
  set engine_latest [dict get $engine_clock_latest $mode]
  set engine_figures {}
  set flat_latest $latest
  set flat_pin $latest_pin
  set worst_lead 0.0
  foreach pin $engine_clock_pin_objects {
    set arrival [clock_arrival $pin $clock ${mode}_ss]
    if {$arrival eq {}} {
      lappend failures "$mode: [get_full_name $pin] is not timed"
      continue
    }
    set lead_error [expr {$mean - $arrival - $engine_mean}]
    set worst_lead [expr {abs($lead_error) > abs($worst_lead) ? $lead_error : $worst_lead}]
    if {$arrival + $engine_latest > $flat_latest} {
      set flat_latest [expr {$arrival + $engine_latest}]
      set flat_pin "[get_full_name $pin] + $engine_latest ps"
    }
    lappend engine_figures [format {"%s": {"pin_ps": %.1f, "lead_error_ps": %.1f}} \
      [string map {\\ \\\\} [get_full_name $pin]] $arrival $lead_error]
    if {abs($lead_error) > $engine_clock_tolerance} {
      lappend failures [format "%s: %s at %.1f ps leads the registers' mean of %.1f ps by %.1f ps, not %.1f +- %s ps" \
        $mode [get_full_name $pin] $arrival $mean [expr {$mean - $arrival}] $engine_mean $engine_clock_tolerance]
    }
  }
  puts [format "%-8s sinks %5d (untimed %d)  insertion %.1f ps at %s  earliest %.1f  mean %.1f  skew %.1f ps  macros %d: %.1f to %.1f, mean %.1f ps" \
    $mode $sinks [expr {[llength $pins] - $sinks}] $latest $latest_pin $earliest $mean [expr {$latest - $earliest}] \
    [llength $macro_times] [lindex $macro_times 0] [lindex $macro_times end] $macro_mean]
  puts [format "%-8s engines %d: worst lead error %+.1f ps (latency %.1f ps), flat insertion %.1f ps at %s" \
    $mode [llength $engine_clock_pin_objects] $worst_lead $engine_mean $flat_latest $flat_pin]
  lappend mode_figures [format {"%s": {"sinks": %d, "untimed_sinks": %d, "insertion_ps": %.1f, "latest_sink": "%s", "earliest_ps": %.1f, "mean_ps": %.1f, "skew_ps": %.1f, "macro_sinks": %d, "macro_earliest_ps": %.1f, "macro_latest_ps": %.1f, "macro_mean_ps": %.1f, "flat_insertion_ps": %.1f, "flat_latest": "%s", "engine_latency_ps": %.1f, "engine_worst_lead_error_ps": %.1f, "engines": {%s}}} \
    $mode $sinks [expr {[llength $pins] - $sinks}] $latest [string map {\\ \\\\ \" \\\"} $latest_pin] $earliest $mean \
    [expr {$latest - $earliest}] [llength $macro_times] [lindex $macro_times 0] [lindex $macro_times end] $macro_mean \
    $flat_latest [string map {\\ \\\\ \" \\\"} $flat_pin] $engine_mean $worst_lead [join $engine_figures ", "]]
  if {$flat_latest > $limit} {
    lappend failures [format "%s: insertion delay of %s %.1f ps, counted to the engines' registers, over the limit of %s ps" \
      $mode $clock $flat_latest $limit]
  }
}

set figures [open $output w]
puts $figures [format {{"clock": "%s", "corner": "SS", "database": "%s", "parasitics": "%s", "limit_ps": %s, "modes": {%s}, "pass": %s}} \
  $clock $database $parasitics $limit [join $mode_figures ", "] [expr {[llength $failures] ? "false" : "true"}]]
close $figures

if {[llength $failures] > 0} {
  error [join $failures \n]
}
