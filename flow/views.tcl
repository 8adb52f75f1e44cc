source flow/settings.tcl
set layout_dir $::env(LAYOUT_DIR)
set views_dir $::env(VIEWS_DIR)
set corners $::env(VIEWS_CORNERS)
set modes $::env(VIEWS_MODES)
set view $::env(VIEWS_WRITE)
if {$view ni {parasitics timing abstract}} {
  error "VIEWS_WRITE must be parasitics, timing or abstract"
}

# LIBRARIES BY CORNER
set typical_libs [lmap lib $slow_libs {string map {_SS_ _TT_} $lib}]
set corner_libs [dict create ss $slow_libs ff $fast_libs tt $typical_libs]

# DESIGN
if {$view ne "parasitics"} {
  foreach corner $corners {
    foreach lib [dict get $corner_libs $corner] {
      read_liberty $lib
    }
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
}
read_db $layout_dir/final.odb
set top [[ord::get_db_block] getName]

# PARASITICS
# The kit has one set of extraction rules, so every corner gets the same
# extraction. A timing view reads back its corner's SPEF view.
if {$view ne "timing"} {
  extract_parasitics -ext_model_file $rc_rules
  write_spef $::env(VIEWS_SPEF)
}
if {$view eq "parasitics"} {
  exit
}

# MODES AND CORNERS
# A timing view is written with one corner and one mode in the default
# scene. With several corners loaded the fast view gets the slow
# clock-to-output, which hides hold misses at the top, and a defined scene
# gives the view the nominal conditions of the macros' typical library.
foreach mode $modes {
  set_mode $mode
  if {$view eq "abstract"} {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [concat [dict get $corner_libs $corner] $macro_libs]
    }
  }
}
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode $::env(VIEWS_SDC_DIR)/$mode.sdc
}

# VIEWS
if {$view eq "timing"} {
  set library ${top}_${modes}_$corners
  write_timing_model -library_name $library -cell_name $top $views_dir/$library.lib
} else {
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
  foreach mode $modes {
    write_sdc -mode $mode $views_dir/${top}_$mode.sdc
  }
}
