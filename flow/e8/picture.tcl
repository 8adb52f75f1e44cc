source flow/e8/settings.tcl
set layout_dir $::env(LAYOUT_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [list $::env(E8_ENGINE_LEF)]] {
  read_lef $lef
}
read_def $layout_dir/final.def

# PICTURE
# The routed design. The supply wires are dropped from this session alone:
# the M8 and M9 meshes would hide the cells and the signal wiring.
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
save_image -width 600 -display_option {Misc/Instances/Names false} $::env(LAYOUT_PICTURE)
