source flow/settings.tcl
set layout_dir $::env(LAYOUT_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout_dir/marlin_cas_placed.def

# PICTURE
# The supply wires are dropped from this session alone: the meshes would hide the placement.
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
save_image -width 800 -display_option {Misc/Instances/Names false} $::env(LAYOUT_PICTURE)
