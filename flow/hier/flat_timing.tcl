source flow/hier/design.tcl
set out_dir $::env(HIER_TIMING_DIR)
file mkdir $out_dir
set figures [open $out_dir/timing_$corner.tsv w]

# BAD CASE
# HIER_BAD_PERIOD redefines the functional core clock with a shorter period,
# keeping its port delays and uncertainty.
if {[info exists ::env(HIER_BAD_PERIOD)] && $::env(HIER_BAD_PERIOD) ne ""} {
  set_mode func
  create_clock -name clk -period $::env(HIER_BAD_PERIOD) [get_ports clk]
  set_propagated_clock [get_clocks clk]
  puts $figures [join [list bad_period func $corner $::env(HIER_BAD_PERIOD)] \t]
}

puts $figures [join [list levels $top [llength $engine_names] {*}$engine_names] \t]

# PARASITIC ANNOTATION
# A net that crosses an engine pin is whole only where the top's file and the
# engine's meet there; one that is not counts as annotated in part.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set file [open $out_dir/annotation_$corner.txt w]
puts $file $text
close $file
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "no annotation counts in the report of parasitic annotation"
}
puts $figures [join [list annotation all $corner $unannotated $partial] \t]

# SLACK BY MODE
foreach mode $sdc_modes {
  set scene ${mode}_$corner
  foreach {check delay} {setup max hold min} {
    puts $figures [join [list slack $mode $corner $check \
      [sta::worst_slack -$delay -scene $scene] [sta::total_negative_slack -$delay -scene $scene]] \t]
  }
  report_checks -path_delay max -scenes $scene -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 > $out_dir/${mode}_${corner}_setup.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 > $out_dir/${mode}_${corner}_hold.rpt
}

# UNCONSTRAINED ENDPOINTS
# Inputs that nothing reads are listed too; they are counted apart.
foreach mode $sdc_modes {
  set_mode $mode
  set listing $out_dir/unconstrained_${mode}_$corner.txt
  check_setup -unconstrained_endpoints -verbose > $listing
  set endpoints {}
  set unread {}
  set file [open $listing]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s+(\S.*)$} $line -> name]} {
      continue
    }
    set port [get_ports -quiet $name]
    if {[llength $port] == 1 && [get_property $port direction] eq "input"
        && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
      lappend unread $name
    } else {
      lappend endpoints $name
    }
  }
  close $file
  puts $figures [join [list unconstrained $mode $corner [llength $endpoints] [llength $unread] \
    {*}[lrange $endpoints 0 9]] \t]
}

# PATHS ACROSS EACH ENGINE BOUNDARY
# The worst path into and out of each engine, through its signal pins; clk
# carries only the clock paths.
set boundary_report $out_dir/boundary_$corner.rpt
file delete $boundary_report
foreach name $engine_names {
  set pins [get_pins -of_objects [get_cells $name] -filter "name != clk"]
  set sides [dict create \
    into [get_pins -quiet $pins -filter "direction == input"] \
    out [get_pins -quiet $pins -filter "direction == output"]]
  foreach mode $sdc_modes {
    set scene ${mode}_$corner
    dict for {side side_pins} $sides {
      foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -through $side_pins -path_delay $delay -scenes $scene \
          -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {[llength $ends] == 0} {
          puts $figures [join [list boundary $mode $corner $name $side $check none] \t]
          continue
        }
        set worst [lindex $ends 0]
        puts $figures [join [list boundary $mode $corner $name $side $check [get_property $worst slack] \
          [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]] \t]
        report_checks -through $side_pins -path_delay $delay -scenes $scene -group_path_count 1 \
          -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -digits 1 >> $boundary_report
      }
    }
  }
}

puts $figures end
close $figures
