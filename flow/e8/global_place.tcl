source flow/e8/settings.tcl
set layout_dir $::env(LAYOUT_DIR)

# DESIGN AND CONSTRAINTS
read_db $layout_dir/3_scan_swap.odb

# The router's own settings for this level stand in tools/ and are kept in
# the database from here on. They leave out its cures of wires that cross
# hardened blocks, which no limit asks for: on global routes they buffered
# 8,000 nets over the engines through the spine and tripled its overflow.
source $::env(E8_PNR_SETTINGS)
foreach lib [concat $slow_libs $macro_libs [list [engine_liberty func ss]]] {
  read_liberty $lib
}
read_sdc $::env(LAYOUT_SDC)
source $rc_script
set_wire_rc -signal -layers $signal_wire_layers
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ROW STAGES
# Each stage of the memory port's request chain is held to the spine beside
# its own engine row, so the chain crosses each row boundary once.
set engine_rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $engine_master} {
    set box [$inst getBBox]
    dict lappend engine_rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
}
set row 0
foreach y [lsort -integer -decreasing [dict keys $engine_rows]] {
  set pair [lsort -integer -index 0 [dict get $engine_rows $y]]
  lassign [lindex $pair 0] - spine_west top
  set spine_east [lindex $pair end 0]
  set region [odb::dbRegion_create $block row_stage_$row]
  odb::dbBox_create $region $spine_west $y $spine_east $top
  set group [odb::dbGroup_create $region row_stage_$row]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $row_stage_cells [$inst getName] -> stage_row] && $stage_row == $row} {
      $group addInst $inst
      incr count
    }
  }
  puts [format "row stage %d: %d cells in the spine from %.2f to %.2f um" $row $count \
    [expr {$y / double($units)}] [expr {$top / double($units)}]]
  incr row
}

# PLACEMENT
# The engines and SRAMs are fixed, so the top's logic spreads over the
# columns, the spine, the bands and the corners that the floorplan leaves.
global_placement -timing_driven -density $place_density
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
