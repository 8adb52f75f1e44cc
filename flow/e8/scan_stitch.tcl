source flow/e8/settings.tcl
source flow/spare_count.tcl
set layout_dir $::env(LAYOUT_DIR)

read_db $layout_dir/4_spares.odb
set db [ord::get_db]
set block [ord::get_db_block]
set lockup_master [$db findMaster $scan_lockup]
set gate_master [$db findMaster $scan_out_gate]
set scan_mode [[$block findBTerm scan_mode] getNet]

# The netlist holds scan_out at 0 through buffers from a tie cell. Once a
# port is taken off such a net, the cells that drive nothing else go too.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || ![regexp {^(BUF|TIE)} [[[$iterm getInst] getMaster] getName]]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

# A net and the nets behind the buffers and inverters that repair put on
# it, those behind an odd number of inverters left out
proc buffered_nets {net {inverted 0}} {
  set found [expr {$inverted ? {} : [list $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $master]} {
      set flips [expr {[string match INV* $master] ? !$inverted : $inverted}]
      lappend found {*}[buffered_nets [[$inst getFirstOutput] getNet] $flips]
    }
  }
  return $found
}

# STITCH
# Each line of the chain definition takes the chain one element further;
# the net that ends the chain so far is carried in previous_net.
set chains [open $layout_dir/scan_chains_placed.txt]
while {[gets $chains line] >= 0} {
  if {[string match #* $line] || $line eq {}} {
    continue
  }
  lassign [split $line \t] chain kind name clock

  switch $kind {
    in {
      set port [$block findBTerm $name]
      set previous_net [$port getNet]
    }
    segment {
      # The netlist already joins scan_in to the engine's segment input; the
      # chain goes on from the segment's output.
      set index [lindex [split $line \t] 4]
      set engine [$block findInst $name]
      if {$engine eq "NULL"} {
        error "chain $chain: no engine $name"
      }
      set segment_in [$engine findITerm "scan_in\[$index\]"]
      if {$previous_net eq "NULL" || [lsearch -exact [buffered_nets $previous_net] [$segment_in getNet]] < 0} {
        error "chain $chain: scan_in\[$chain\] does not drive scan_in\[$index\] of $name"
      }
      set segment_out [$engine findITerm "scan_out\[$index\]"]
      set previous_net [$segment_out getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_segment_${chain}"]
        $segment_out connect $previous_net
      }
    }
    flop {
      set flop [$block findInst $name]
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous_net
      set previous_net [[$flop findITerm QN] getNet]
      set previous_flop $flop
    }
    lockup {
      set latch [odb::dbInst_create $block $lockup_master $name]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $previous_net
      $latch setLocation {*}[$previous_flop getLocation]
      $latch setPlacementStatus PLACED
    }
    gate {
      set gate [odb::dbInst_create $block $gate_master $name]
      [$gate findITerm A] connect $previous_net
      [$gate findITerm B] connect $scan_mode
      set previous_net [odb::dbNet_create $block ${name}_y]
      [$gate findITerm Y] connect $previous_net
      $gate setLocation {*}[$previous_flop getLocation]
      $gate setPlacementStatus PLACED
    }
    out {
      set port [$block findBTerm $name]
      set tied_net [$port getNet]
      $port disconnect
      $port connect $previous_net
      if {$tied_net ne "NULL"} {
        remove_unloaded $tied_net
      }
    }
  }
}
close $chains
global_connect

report_spares $block stitch $layout_dir/spares_stitch.json
write_db $layout_dir/5_stitch.odb
