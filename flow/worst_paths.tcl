# WORST PATHS BY MODE
# The five worst setup paths at SS and hold paths at FF of each mode, on the
# routed database with extracted parasitics, each mode's constraints as
# sign-off reads them, for flow/worst_paths.py.
source flow/settings.tcl
set layout_dir $::env(LAYOUT_DIR)
set sdc_dir [file dirname $::env(LAYOUT_SDC)]
set out_dir $::env(WORST_PATHS_DIR)
file mkdir $out_dir

foreach lib [concat $slow_libs $fast_libs $macro_libs] {
  read_liberty $lib
}
read_db $layout_dir/final.odb
foreach mode $sdc_modes {
  set_mode $mode
  define_scene ${mode}_ss -mode $mode -liberty [concat $slow_libs $macro_libs]
  define_scene ${mode}_ff -mode $mode -liberty [concat $fast_libs $macro_libs]
}
read_spef $::env(WORST_PATHS_SPEF)
set ::clock_tree_built 1
foreach mode $sdc_modes {
  read_sdc -mode $mode $sdc_dir/$mode.sdc
}

foreach mode $sdc_modes {
  report_checks -path_delay max -scenes ${mode}_ss -group_path_count 5 -endpoint_path_count 1 \
    -format full -digits 1 > $out_dir/${mode}_setup_ss.rpt
  report_checks -path_delay min -scenes ${mode}_ff -group_path_count 5 -endpoint_path_count 1 \
    -format full -digits 1 > $out_dir/${mode}_hold_ff.rpt
}
