source flow/engine/settings.tcl
set layout_dir $::env(LAYOUT_DIR)

# DESIGN AND CONSTRAINTS
read_db $layout_dir/3_scan_swap.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $::env(LAYOUT_SDC)
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# PLACEMENT
global_placement -timing_driven -density $place_density
report_wns
report_tns

# SCAN CELL PLACES
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set places [open $layout_dir/scan_places.tsv w]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    puts $places [format "%s\t%.3f\t%.3f" [$inst getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
  }
}
close $places

write_db $layout_dir/4_global_place.odb
