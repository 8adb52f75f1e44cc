# SETUP PATHS BY CLASS
# Every failing or near setup endpoint of each mode at SS (up to 20,000 a
# mode, one path an endpoint), written with its start, end and slack for
# flow/path_classes.py. PATH_CLASSES_DB is a stage database; with
# PATH_CLASSES_SPEF unset, wires are estimated from placement (or from the
# global routes where the database has them), and clocks are ideal before
# the tree.
source flow/settings.tcl
set out $::env(PATH_CLASSES_TSV)

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(PATH_CLASSES_DB)
foreach mode $sdc_modes {
  set_mode $mode
  define_scene ${mode}_ss -mode $mode -liberty [concat $slow_libs $macro_libs]
}
set ::clock_tree_built [expr {$::env(PATH_CLASSES_TREE) eq "1"}]
foreach mode $sdc_modes {
  read_sdc -mode $mode [file dirname $::env(LAYOUT_SDC)]/$mode.sdc
}
if {[info exists ::env(PATH_CLASSES_SPEF)] && $::env(PATH_CLASSES_SPEF) ne ""} {
  read_spef $::env(PATH_CLASSES_SPEF)
} else {
  source $rc_script
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -$::env(PATH_CLASSES_WIRES)
}

set file [open $out w]
puts $file "mode\tslack_ps\tstart\tend"
foreach mode $sdc_modes {
  set ends [find_timing_paths -path_delay max -scenes ${mode}_ss -group_path_count 20000 \
    -endpoint_path_count 1 -sort_by_slack -slack_max 150]
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set stop [get_full_name [get_property $end endpoint]]
    puts $file [format "%s\t%.1f\t%s\t%s" $mode [get_property $end slack] $start $stop]
  }
}
close $file
puts "path classes: wrote $out"
