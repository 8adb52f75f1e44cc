source flow/settings.tcl
set layout_dir $::env(LAYOUT_DIR)
set views_dir $::env(VIEWS_DIR)
set corners $::env(VIEWS_CORNERS)
set modes $::env(VIEWS_MODES)
set timing_view [expr {$::env(VIEWS_WRITE) eq "timing"}]

# LIBRARIES BY CORNER
set typical_libs [lmap lib $slow_libs {string map {_SS_ _TT_} $lib}]
set corner_libs [dict create ss $slow_libs ff $fast_libs tt $typical_libs]

# DESIGN
foreach corner $corners {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $layout_dir/final.odb
set top [[ord::get_db_block] getName]

# MODES AND CORNERS
# A timing view is written with one corner and one mode in the default scene.
# With several corners loaded the fast view gets the slow clock-to-output,
# which hides hold misses at the top, and a defined scene gives the view the
# nominal conditions of the macros' typical library.
foreach mode $modes {
  set_mode $mode
  if {!$timing_view} {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [concat [dict get $corner_libs $corner] $macro_libs]
    }
  }
}

# PARASITICS
# The kit has one set of extraction rules, so every corner gets the same extraction.
extract_parasitics -ext_model_file $rc_rules
write_spef $::env(VIEWS_SPEF)
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode $::env(VIEWS_SDC_DIR)/$mode.sdc
}

# VIEWS
switch $::env(VIEWS_WRITE) {
  timing {
    write_timing_model -library_name ${top}_$corners -cell_name $top $views_dir/${top}_$corners.lib
  }
  abstract {
    write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
    foreach mode $modes {
      write_sdc -mode $mode $views_dir/${top}_$mode.sdc
    }
  }
  default {
    error "VIEWS_WRITE must be timing or abstract"
  }
}
