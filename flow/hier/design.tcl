source flow/settings.tcl
set top $::env(HIER_TOP)
set engine_module $::env(HIER_ENGINE_MODULE)
set engines_expected $::env(HIER_ENGINES)
set engine_netlist $::env(HIER_ENGINE_NETLIST)
set sdc_dir $::env(HIER_SDC_DIR)
set corner $::env(HIER_CORNER)

# LIBRARIES OF ONE CORNER
# Sign-off times one corner a session, with the clock gates' rising edge
# freed from their enable (HIER_LIBERTY_DIR holds those copies).
switch -- $corner {
  ss { set cell_libs $slow_libs }
  ff { set cell_libs $fast_libs }
  default { error "HIER_CORNER is '$corner': the corners are ss and ff" }
}
set libs {}
foreach lib [concat $cell_libs $macro_libs] {
  set copy [file join $::env(HIER_LIBERTY_DIR) [file tail $lib]]
  if {[file exists $copy]} {
    set lib $copy
  }
  read_liberty $lib
  lappend libs $lib
}

# NETLISTS
# The engine's netlist is read first, so that the top's engine cells link to
# its module rather than to a black box.
if {$engine_netlist ne ""} {
  read_verilog $engine_netlist
}
read_verilog $::env(HIER_TOP_NETLIST)
link_design -hier $top

set engine_instances [get_cells -quiet -filter "ref_name == $engine_module" *]
if {[llength $engine_instances] != $engines_expected} {
  error "[llength $engine_instances] instances of $engine_module in $top, expected $engines_expected"
}
if {$engines_expected > 0 && $engine_netlist eq ""} {
  error "$top has $engines_expected engines and no engine netlist was given"
}
set engine_names [lsort -dictionary [lmap inst $engine_instances {get_full_name $inst}]]

# MODES
foreach mode $sdc_modes {
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty $libs
}

# PARASITICS
# The top's file covers its own nets. Each engine's nets come from the
# partition's file, read under the instance's path.
read_spef $::env(HIER_TOP_SPEF)
foreach name $engine_names {
  read_spef -path $name $::env(HIER_ENGINE_SPEF)
}

# CONSTRAINTS
set ::clock_tree_built 1
foreach mode $sdc_modes {
  read_sdc -mode $mode $sdc_dir/$mode.sdc
}

