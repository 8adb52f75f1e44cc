source flow/engine/settings.tcl
set layout_dir $::env(LAYOUT_DIR)

# LIBRARIES
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}

# NETLIST
read_verilog $::env(LAYOUT_NETLIST)
link_design $design_top

# DIE AND ROWS
source $layout_dir/floorplan_plan.tcl
initialize_floorplan -die_area $die_box -core_area $core_box -site $site
source $tracks_script

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# PINS
# Each pin that snaps to a track is reported
suppress_message PPL 70
source $layout_dir/pins_plan.tcl

write_db $layout_dir/1_floorplan.odb
