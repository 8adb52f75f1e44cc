source flow/engine/settings.tcl
source flow/spare_count.tcl
set layout_dir $::env(LAYOUT_DIR)

read_db $layout_dir/4_spares.odb
set block [ord::get_db_block]

# The netlist holds scan_out at 0 from a tie cell. Once a port is taken off
# such a net, the cells that drive nothing else go too.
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

# STITCH
# Each line of the segment definition takes the segment one element further;
# the net that ends the segment so far is carried in previous_net.
set chains [open $layout_dir/scan_chains_placed.txt]
while {[gets $chains line] >= 0} {
  if {[string match #* $line] || $line eq {}} {
    continue
  }
  lassign [split $line \t] chain kind name

  switch $kind {
    in {
      set port [$block findBTerm $name]
      set previous_net [$port getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block $name]
        $port connect $previous_net
      }
    }
    flop {
      set flop [$block findInst $name]
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous_net
      set previous_net [[$flop findITerm QN] getNet]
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
