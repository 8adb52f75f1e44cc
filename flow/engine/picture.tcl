source flow/engine/settings.tcl
set layout_dir $::env(LAYOUT_DIR)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $layout_dir/final.def

# PICTURE
# Cells and signal wiring; the supply straps are dropped in this session so
# that they do not hide the rows.
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
save_image -width 900 -display_option {Misc/Instances/Names false} $::env(LAYOUT_PICTURE)
