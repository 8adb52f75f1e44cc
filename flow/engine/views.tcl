source flow/engine/settings.tcl
set layout_dir $::env(LAYOUT_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set modes $::env(VIEWS_MODES)
set view $::env(VIEWS_WRITE)
if {$view ni {timing abstract}} {
  error "VIEWS_WRITE must be timing or abstract"
}

# LIBRARIES OF THE CORNER
set corner_libs [dict create ss $slow_libs ff $fast_libs \
  tt [lmap lib $slow_libs {string map {_SS_ _TT_} $lib}]]
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}

# DESIGN AND PARASITICS
# The kit has one set of extraction rules, so every corner reads the one
# extraction of the routed engine.
read_db $layout_dir/final.odb
set top [[ord::get_db_block] getName]
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
# A timing view is written with one mode and one corner loaded. With several
# corners the fast view gets the slow clock-to-output, which hides hold
# misses at the top.
set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode $::env(VIEWS_SDC_DIR)/$mode.sdc
}

# VIEWS
if {$view eq "timing"} {
  set library ${top}_${modes}_$corner
  write_timing_model -library_name $library -cell_name $top $views_dir/$library.lib
  exit
}
foreach mode $modes {
  write_sdc -mode $mode $views_dir/${top}_$mode.sdc
}

# ABSTRACT
# M1 to M5 are closed over the whole box. M6 holds only the supply straps,
# which are pins, so its blockage is taken out: the top routes across the
# engine on M6 between the straps.
set abstract $views_dir/$top.lef
write_abstract_lef -bloat_occupied_layers $abstract.full
set source [open $abstract.full]
set lines [split [read $source] \n]
close $source
set kept {}
set obstruction 0
set layer ""
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set obstruction 1
  } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
    set obstruction 0
  } elseif {$obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    if {$layer eq $supply_pin_layer} {
      continue
    }
  } elseif {$obstruction && $layer eq $supply_pin_layer} {
    continue
  }
  lappend kept $line
}
set output [open $abstract w]
puts -nonewline $output [join $kept \n]
close $output
file delete $abstract.full
