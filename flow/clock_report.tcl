source flow/settings.tcl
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
read_db $database
foreach mode $sdc_modes {
  set_mode $mode
  define_scene ${mode}_ss -mode $mode -liberty [concat $slow_libs $macro_libs]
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

# MACRO CLOCK PINS
set macro_clock_pin_objects {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in $macro_clock_pins} {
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
# The insertion delay is the latest sink's latency, and the skew its spread
# from the earliest.
set failures {}
set mode_figures {}
foreach mode $sdc_modes {
  set_mode $mode
  set pins [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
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
  set mean [expr {[tcl::mathop::+ {*}$times] / $sinks}]
  set latest_pin ""
  set macro_times {}
  dict for {pin time} $latencies {
    if {$time == $latest} {
      set latest_pin $pin
    }
    if {[get_property [get_cells -of_objects [get_pins $pin]] ref_name] in $macro_masters} {
      lappend macro_times $time
    }
  }
  if {[llength $macro_times] == 0} {
    lappend failures "$mode: no macro clock pin of $clock is timed"
    continue
  }
  set macro_times [lsort -real $macro_times]
  set macro_mean [expr {[tcl::mathop::+ {*}$macro_times] / [llength $macro_times]}]
  puts [format "%-8s sinks %5d (untimed %d)  insertion %.1f ps at %s  earliest %.1f  mean %.1f  skew %.1f ps  macros %d: %.1f to %.1f, mean %.1f ps" \
    $mode $sinks [expr {[llength $pins] - $sinks}] $latest $latest_pin $earliest $mean [expr {$latest - $earliest}] \
    [llength $macro_times] [lindex $macro_times 0] [lindex $macro_times end] $macro_mean]
  lappend mode_figures [format {"%s": {"sinks": %d, "untimed_sinks": %d, "insertion_ps": %.1f, "latest_sink": "%s", "earliest_ps": %.1f, "mean_ps": %.1f, "skew_ps": %.1f, "macro_sinks": %d, "macro_earliest_ps": %.1f, "macro_latest_ps": %.1f, "macro_mean_ps": %.1f}} \
    $mode $sinks [expr {[llength $pins] - $sinks}] $latest [string map {\\ \\\\ \" \\\"} $latest_pin] $earliest $mean \
    [expr {$latest - $earliest}] [llength $macro_times] [lindex $macro_times 0] [lindex $macro_times end] $macro_mean]
  if {$latest > $limit} {
    lappend failures [format "%s: insertion delay of %s %.1f ps over the limit of %s ps" $mode $clock $latest $limit]
  }
}

set figures [open $output w]
puts $figures [format {{"clock": "%s", "corner": "SS", "database": "%s", "parasitics": "%s", "limit_ps": %s, "modes": {%s}, "pass": %s}} \
  $clock $database $parasitics $limit [join $mode_figures ", "] [expr {[llength $failures] ? "false" : "true"}]]
close $figures

if {[llength $failures] > 0} {
  error [join $failures \n]
}
