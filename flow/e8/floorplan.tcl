source flow/e8/settings.tcl
set layout_dir $::env(LAYOUT_DIR)

# LIBRARIES
# The engine is read as its abstract, the hardened partition's LEF
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [list $::env(E8_ENGINE_LEF)]] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}

# NETLIST
read_verilog $::env(LAYOUT_NETLIST)
link_design $design_top

# DIE AND ROWS
source $layout_dir/floorplan_plan.tcl
initialize_floorplan -die_area $die_box -core_area $core_box -site $site
source $tracks_script

# MACROS
# Rows are cut a channel's width from each SRAM before the engines go in, so
# no tap lands in a channel.
set block [ord::get_db_block]
foreach place $macro_places {
  lassign $place name orient x y
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}
# The engines are not placed yet, and each would be reported
suppress_message TAP 32
cut_rows -endcap_master $tap_master -halo_width_x $macro_channel -halo_width_y $macro_halo
unsuppress_message TAP 32

# CHANNELS
foreach box $channel_boxes {
  create_blockage -region $box
}

# ENGINES
# Every copy of the partition, found by its master. The rows between them are
# cut, which leaves those gaps to the pins.
set engines [get_cells -filter "ref_name == $engine_master" *]
if {[llength $engines] != [llength $engine_places]} {
  error "the netlist has [llength $engines] instances of $engine_master, the plan places [llength $engine_places]"
}
foreach place $engine_places {
  lassign $place name orient x y
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $engine_halo -halo_width_y $engine_halo

# PINS
# Each pin that snaps to a track is reported: 1,439 messages
suppress_message PPL 70
source $layout_dir/pins_plan.tcl

write_db $layout_dir/1_floorplan.odb
write_def $layout_dir/1_floorplan.def
