source flow/settings.tcl
set layout_dir $::env(LAYOUT_DIR)

read_db $layout_dir/2_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# Follows a clock net back through buffers, inverters and clock gates to its port.
proc clock_port {net} {
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# SWAP
# SDFH has two pins more than DFFHQN, so each flop is made anew with the
# old name, place and nets. SI takes the flop's own QN until the chains are
# stitched, which keeps every input driven and QN loaded as in a chain.
set cells [open $layout_dir/scan_cells.tsv w]
set swapped 0
set excluded 0
set other_domain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} [$master getName] -> base flavor]} {
    continue
  }
  if {![dict exists $scan_swap $base]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $scan_exclude {
    if {[regexp $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr excluded
    continue
  }
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if {$domain ni $scan_domains} {
    incr other_domain
    continue
  }

  set scan_master [$db findMaster [dict get $scan_swap $base]_ASAP7_75t_$flavor]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_scan_qn]
    [$inst findITerm QN] connect [dict get $nets QN]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set scan_flop [odb::dbInst_create $block $scan_master ${name}_scan]
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  foreach pin {CLK D QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  [$scan_flop findITerm SE] connect $scan_en
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
  puts $cells "$name\t$domain"
  incr swapped
}
close $cells
global_connect
puts "scan swap: $swapped flops, $excluded excluded by name, $other_domain on other clocks"

# AREAS
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
  switch [$master getType] {
    BLOCK {set macro_area [expr {$macro_area + $area}]}
    CORE_WELLTAP {set tap_area [expr {$tap_area + $area}]}
    default {set cell_area [expr {$cell_area + $area}]}
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($units * $units)}]
set used [expr {$cell_area + $tap_area + $macro_area}]
set report [open $layout_dir/scan_swap.json w]
puts $report [format {{"swapped_flops": %d, "cell_area": %.3f, "tap_area": %.3f, "macro_area": %.3f, "core_area": %.3f, "utilization_pct": %.2f}} \
  $swapped $cell_area $tap_area $macro_area $core_area [expr {100.0 * $used / $core_area}]]
close $report

write_db $layout_dir/3_scan_swap.odb
