source flow/settings.tcl
set layout_dir $::env(LAYOUT_DIR)

# LIBRARIES
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}

# NETLIST
read_verilog $::env(LAYOUT_NETLIST)
link_design marlin_cas

# DIE AND ROWS
source $layout_dir/floorplan_plan.tcl
initialize_floorplan -die_area $die_box -core_area $core_box -site $site
source $tracks_script

# MACROS
set block [ord::get_db_block]
foreach place $macro_places {
  lassign $place name orient x y
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# CHANNELS
foreach box $channel_boxes {
  create_blockage -region $box
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $row_halo_x -halo_width_y $macro_halo

# PINS
# Each pin that snaps to a track is reported: 1,439 messages
suppress_message PPL 70
source $layout_dir/pins_plan.tcl

write_db $layout_dir/1_floorplan.odb
