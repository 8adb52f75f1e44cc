source flow/settings.tcl
source flow/spare_count.tcl
set layout_dir $::env(LAYOUT_DIR)
set eco_dir $::env(ECO_DIR)
set sdc_dir [file dirname $::env(LAYOUT_SDC)]

# DESIGN, MODES AND CORNERS
foreach lib [concat $slow_libs $fast_libs $macro_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $eco_dir/3_spliced.def
foreach mode $sdc_modes {
  set_mode $mode
  define_scene ${mode}_ss -mode $mode -liberty [concat $slow_libs $macro_libs]
  define_scene ${mode}_ff -mode $mode -liberty [concat $fast_libs $macro_libs]
}
set block [ord::get_db_block]
check_placement
check_antennas -report_file $eco_dir/antenna.rpt

# DATABASE, DEF AND NETLIST
report_spares $block final $layout_dir/spares_final.json
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells $physical_cells $layout_dir/final.v

# PARASITICS
# The kit has one set of extraction rules, so one SPEF serves both corners.
extract_parasitics -ext_model_file $rc_rules
write_spef $layout_dir/final.spef
read_spef $layout_dir/final.spef

# TIMING ON EXTRACTED PARASITICS
set ::clock_tree_built 1
# The constraints hold scan_en by case analysis in every mode, and the timer
# then gives its tree ideal slews, which repair never sees. The flow frees it,
# with no path timed from it, so that repair reaches the tree as sign-off sees it.
foreach mode $sdc_modes {
  read_sdc -mode $mode $sdc_dir/$mode.sdc
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}
foreach scene [sta::scenes] {
  set name [$scene name]
  puts [format "%-10s setup %8.1f ps (TNS %9.1f)  hold %8.1f ps (TNS %9.1f)" $name \
    [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] \
    [sta::worst_slack -min -scene $name] [sta::total_negative_slack -min -scene $name]]
}
report_checks -path_delay max -scenes func_ss -format full_clock_expanded -fields {capacitance slew fanout} -digits 1
report_checks -path_delay min -scenes func_ff -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# FIGURES
set cells 0
set slvt_cells 0
set fillers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_cells} {
    incr fillers
    continue
  }
  if {[[$inst getMaster] getType] in {BLOCK CORE_WELLTAP}} {
    continue
  }
  incr cells
  if {[string match *_SL $master]} {
    incr slvt_cells
  }
}
set mode_figures {}
foreach mode $sdc_modes {
  lappend mode_figures [format {"%s": {"setup_wns_ss_ps": %.1f, "setup_tns_ss_ps": %.1f, "hold_wns_ff_ps": %.1f, "hold_tns_ff_ps": %.1f, "hold_wns_ss_ps": %.1f}} \
    $mode [sta::worst_slack -max -scene ${mode}_ss] [sta::total_negative_slack -max -scene ${mode}_ss] \
    [sta::worst_slack -min -scene ${mode}_ff] [sta::total_negative_slack -min -scene ${mode}_ff] \
    [sta::worst_slack -min -scene ${mode}_ss]]
}
set figures [open $layout_dir/final.json w]
puts $figures [format {{"modes": {%s}, "parasitics": "extracted", "cells": %d, "fillers": %d, "instances": %d, "slvt_pct": %.2f}} \
  [join $mode_figures ", "] $cells $fillers [llength [$block getInsts]] [expr {100.0 * $slvt_cells / $cells}]]
close $figures

# CHANGED PATHS
# Slack into each rewired register, and through each rewired cell pin, at
# SS and FF in the functional mode
proc pin_slack {pin kind scene} {
  if {[get_property $pin lib_pin_name] eq "D"} {
    set ends [find_timing_paths -to $pin -path_delay $kind -scenes $scene]
  } else {
    set ends [find_timing_paths -through $pin -path_delay $kind -scenes $scene]
  }
  if {[llength $ends] == 0} {
    error "no $kind path meets [get_full_name $pin]"
  }
  return [get_property [lindex $ends 0] slack]
}
set rewired [open $eco_dir/rewired.txt]
set rows {}
while {[gets $rewired line] >= 0} {
  lassign $line inst pin_name
  set pin [get_pins -of_objects [get_cells $inst] -filter "lib_pin_name == $pin_name"]
  if {[llength $pin] != 1} {
    error "instance $inst has no single pin $pin_name"
  }
  set kind [expr {$pin_name eq "D" ? "register" : "cell_pin"}]
  set name [string map {\\ {}} [expr {$pin_name eq "D" ? $inst : "$inst/$pin_name"}]]
  lappend rows [format {{"%s": "%s", "setup_ss_ps": %.1f, "hold_ff_ps": %.1f}} $kind $name \
    [pin_slack $pin max func_ss] [pin_slack $pin min func_ff]]
}
close $rewired
set paths [open $eco_dir/changed_paths.json w]
puts $paths "\[\n  [join $rows ",\n  "]\n\]"
close $paths
report_checks -path_delay max -scenes func_ss -through [get_nets eco_*] -group_path_count 5 -format full_clock_expanded -digits 1
