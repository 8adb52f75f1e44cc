source flow/engine/settings.tcl
source flow/spare_count.tcl
set layout_dir $::env(LAYOUT_DIR)

read_db $layout_dir/4_global_place.odb
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ROWS AND BLOCKED AREAS
proc microns {box units} {
  return [format "%.3f\t%.3f\t%.3f\t%.3f" [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
    [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}

set rows [open $layout_dir/spare_rows.tsv w]
foreach row [$block getRows] {
  puts $rows "[microns [$row getBBox] $units]\t[$row getOrient]"
}
close $rows

set blocked [open $layout_dir/spare_blockages.tsv w]
foreach blockage [$block getBlockages] {
  puts $blocked [microns [$blockage getBBox] $units]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    puts $blocked [microns [$inst getBBox] $units]
  }
}
close $blocked

# PLAN
puts [exec python3 flow/engine/spares.py --rows $layout_dir/spare_rows.tsv --blockages $layout_dir/spare_blockages.tsv \
  --cells $layout_dir/scan_cells.tsv --places $layout_dir/scan_places.tsv --floorplan $layout_dir/floorplan.json \
  --tcl $layout_dir/spare_plan.tcl --json $layout_dir/spare_plan.json \
  --flops $layout_dir/spare_flops.tsv --flop-places $layout_dir/spare_flop_places.tsv]
source $layout_dir/spare_plan.tcl

# CELLS
# Gates are kept through every repair, with all inputs on the cluster's low
# tie and the output open. The flop is left free to the tree builder, which
# refuses a dont_touch sink; it takes its square's clock, joins the chains
# and captures the low tie.
set scan_en [[$block findBTerm scan_en] getNet]
foreach entry $spare_clusters {
  lassign $entry index clock
  dict set cluster_clock $index [[$block findBTerm $clock] getNet]
}

foreach entry $spare_cells {
  lassign $entry name master_name role index x y orient
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  lappend spare_insts($index,$role) $inst
}

foreach entry $spare_clusters {
  set index [lindex $entry 0]
  set low [odb::dbNet_create $block [format "spare_%03d_low" $index]]
  [[lindex $spare_insts($index,tielo) 0] findITerm L] connect $low
  foreach tie {tielo tiehi} {
    [lindex $spare_insts($index,$tie) 0] setDoNotTouch 1
  }

  foreach {role master count} $spare_cluster {
    if {$role in {tielo tiehi}} {
      continue
    }
    foreach inst $spare_insts($index,$role) {
      if {$role eq "flop"} {
        [$inst findITerm D] connect $low
        [$inst findITerm SE] connect $scan_en
        [$inst findITerm CLK] connect [dict get $cluster_clock $index]
        set state [odb::dbNet_create $block "[$inst getName]_qn"]
        [$inst findITerm QN] connect $state
        [$inst findITerm SI] connect $state
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
}
global_connect

report_spares $block spares $layout_dir/spares_spares.json
write_db $layout_dir/4_spares.odb
