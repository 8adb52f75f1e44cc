source flow/e8/settings.tcl
set layout_dir $::env(LAYOUT_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [list $::env(E8_ENGINE_LEF)]] {
  read_lef $lef
}
read_def $layout_dir/1_floorplan.def

save_image -width 900 $::env(LAYOUT_PICTURE)
