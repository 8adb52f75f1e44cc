source flow/settings.tcl
set layout_dir $::env(LAYOUT_DIR)

# DESIGN AND CONSTRAINTS
read_db $layout_dir/3_scan_swap.odb
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_sdc $::env(LAYOUT_SDC)
source $rc_script
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ENGINE REGIONS
# The engines are placed in two rows, each inside its own box. The boxes are
# removed after global placement, so that repair buffers and legalization are
# not fenced.
source $layout_dir/floorplan_plan.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set engines [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*?(?:^|\.)u_engine[^.]*)\.} [$inst getName] -> engine]} {
    dict lappend engines $engine $inst
  }
}
set engine_names [lsort -dictionary [dict keys $engines]]
if {[llength $engine_names] != [llength $engine_boxes]} {
  error "found [llength $engine_names] engines for [llength $engine_boxes] regions"
}
foreach engine $engine_names box $engine_boxes {
  set region [odb::dbRegion_create $block "region_$engine"]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
    [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]
  set group [odb::dbGroup_create $region "group_$engine"]
  foreach inst [dict get $engines $engine] {
    $group addInst $inst
  }
}

# PLACEMENT
global_placement -timing_driven -density $place_density
report_wns
report_tns

foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# RELAXING THE BOX EDGES
# Cells packed against the outer edges of the boxes leave seams that detailed
# routing cannot fill, so the placement relaxes once without the boxes.
global_placement -incremental -timing_driven -density $place_density
report_wns
report_tns

# SCAN CELL PLACES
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
