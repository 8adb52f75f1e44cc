source flow/e8/settings.tcl
set layout_dir $::env(LAYOUT_DIR)

# LIBRARIES
# The engine is read as its abstract, the hardened partition's LEF
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [list $::env(E8_ENGINE_LEF)]] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}

# NETLIST
read_verilog $::env(LAYOUT_NETLIST)
link_design $design_top

# DIE AND ROWS
source $layout_dir/floorplan_plan.tcl
initialize_floorplan -die_area $die_box -core_area $core_box -site $site
source $tracks_script

# MACROS
# Rows are cut a channel's width from each SRAM before the engines go in, so
# no tap lands in a channel.
set block [ord::get_db_block]
foreach place $macro_places {
  lassign $place name orient x y
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}
# The engines are not placed yet, and each would be reported
suppress_message TAP 32
cut_rows -endcap_master $tap_master -halo_width_x $macro_channel -halo_width_y $macro_halo
unsuppress_message TAP 32

# CHANNELS
foreach box $channel_boxes {
  create_blockage -region $box
}

# ENGINES
# Every copy of the partition, found by its master. The rows between them are
# cut, which leaves those gaps to the pins.
set engines [get_cells -filter "ref_name == $engine_master" *]
if {[llength $engines] != [llength $engine_places]} {
  error "the netlist has [llength $engines] instances of $engine_master, the plan places [llength $engine_places]"
}
foreach place $engine_places {
  lassign $place name orient x y
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# GAPS BETWEEN ENGINE ROWS
# The rows left between two engines of a column hold too few sites for the
# logic that collects there, and their routing overflowed on global routes,
# so each row is cut where it crosses such a gap, before the taps go in.
set units [$block getDbUnitsPerMicron]
set engine_boxes [lmap place $engine_places {
  set box [[$block findInst [lindex $place 0]] getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set gaps {}
foreach lower $engine_boxes {
  foreach upper $engine_boxes {
    lassign $lower x0 y0 x1 y1
    lassign $upper u0 v0 u1 v1
    if {$u0 == $x0 && $v0 > $y1 && $v0 - $y1 < 2 * $engine_row_gap * $units} {
      lappend gaps [list $x0 $y1 $x1 $v0]
    }
  }
}
set cut_rows_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach gap $gaps {
    lassign $gap x0 y0 x1 y1
    if {[$box yMin] < $y0 || [$box yMax] > $y1} {
      continue
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece low high
      if {$high <= $x0 || $low >= $x1} {
        lappend kept $piece
        continue
      }
      if {$low < $x0} {
        lappend kept [list $low $x0]
      }
      if {$high > $x1} {
        lappend kept [list $x1 $high]
      }
    }
    set pieces $kept
  }
  if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]]} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  set origin [$box xMin]
  odb::dbRow_destroy $row
  incr cut_rows_count
  set index 0
  foreach piece $pieces {
    lassign $piece low high
    set first [expr {$origin + int(ceil(($low - $origin) / double($site_width))) * $site_width}]
    set sites [expr {int(($high - $first) / $site_width)}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_gap[incr index] $site $first $y $orient HORIZONTAL $sites $site_width
    }
  }
}
puts "rows cut at the gaps between engine rows: $cut_rows_count in [llength $gaps] gaps"

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $engine_halo_x -halo_width_y $engine_halo_y

# PINS
# The base's plan for every edge but the memory port's pins, which the fit
# places. Each pin that snaps to a track is reported: 1,439 messages
suppress_message PPL 70
set fit_pins [dict create]
foreach place $east_pin_places {
  dict set fit_pins [lindex $place 0] 1
}
set plan [open $layout_dir/pins_plan.tcl]
foreach line [split [read $plan] \n] {
  if {[regexp {^place_pin -pin_name \{([^\}]+)\}} $line -> pin] && ![dict exists $fit_pins $pin]} {
    eval $line
  }
}
close $plan
foreach place $east_pin_places {
  lassign $place pin layer x y
  place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
}

write_db $layout_dir/1_floorplan.odb
write_def $layout_dir/1_floorplan.def
