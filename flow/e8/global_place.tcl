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
