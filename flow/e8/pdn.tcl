source flow/e8/settings.tcl
set layout_dir $::env(LAYOUT_DIR)

read_db $layout_dir/1_floorplan.odb
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# BUMP MESHES
# A VDD and a VSS strap pass under every bump column (M9) and row (M8), the
# pair centred on the bump, so each pad lands on straps of its own net.
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set core_origin [list [expr {[$core xMin] / double($units)}] [expr {[$core yMin] / double($units)}]]
foreach {layer strap axis} [list M8 $m8_strap 1 M9 $m9_strap 0] {
  set width [dict get $strap width]
  set spacing [dict get $strap spacing]
  set pitch [dict get $strap pitch]
  set first_centre [expr {$bump_offset - ($width + $spacing) / 2.0 - [lindex $core_origin $axis]}]
  set offset [expr {fmod(fmod($first_centre, $pitch) + $pitch, $pitch)}]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset \
    -starts_with POWER
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# MACRO GRID
# Dense M5 over each SRAM takes its M4 supply stripes up to the core grid.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width [dict get $macro_m5_strap width] \
  -spacing [dict get $macro_m5_strap spacing] -pitch [dict get $macro_m5_strap pitch] \
  -offset [dict get $macro_m5_strap offset]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# ENGINE GRID
# Vias alone: every M7 strap of the core grid that crosses an engine lands on
# the engine's M6 supply pins. The cut pitch keeps the M6-M7 vias 45 nm apart,
# as the deck asks.
define_pdn_grid -name engines -macro -cells $engine_master -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid engines -layers [list $engine_supply_layer M7] -cut_pitch $cut_pitch_m6_m7

# The engines' abstract leaves M6 open for the top's signals, so the core
# grid's M6 straps would run on over them. A blockage over each engine keeps
# them off while the grid is built, and goes again afterwards.
set engine_blockages {}
set m6 [[ord::get_db_tech] findLayer $engine_supply_layer]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $engine_master} {
    set box [$inst getBBox]
    lappend engine_blockages [odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

pdngen

foreach blockage $engine_blockages {
  odb::dbObstruction_destroy $blockage
}

# STRAPS OVER THE ENGINES
# The engines close M1 to M5, and on M6 their own straps are the pins, so no
# supply wire of the top below M7 may lie over an engine.
set over_engines 0
set over_layers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $engine_master} {
    continue
  }
  set box [$inst getBBox]
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia]} {
          continue
        }
        set layer [[$shape getTechLayer] getName]
        if {$layer ni {M1 M2 M3 M4 M5 M6}} {
          continue
        }
        if {[$shape xMin] < [$box xMax] && [$box xMin] < [$shape xMax] && [$shape yMin] < [$box yMax] && [$box yMin] < [$shape yMax]} {
          incr over_engines
          dict incr over_layers $layer
        }
      }
    }
  }
}
puts "supply wires below M7 over an engine: $over_engines ($over_layers)"
if {$over_engines > 0} {
  error "$over_engines supply wires of the top below M7 lie over an engine"
}

write_db $layout_dir/2_pdn.odb
