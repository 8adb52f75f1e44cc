source flow/settings.tcl
set eco_dir $::env(ECO_DIR)

# Reads the routed base and writes, for each signal that the patch names,
# the nets that carry it with their worst setup slack, and every spare gate
# still tied and open.
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(ECO_BASE)/final.odb
read_spef $::env(ECO_BASE)/final.spef
set ::clock_tree_built 1
read_sdc [file dirname $::env(LAYOUT_SDC)]/func.sdc
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc place_of {inst units} {
  set box [$inst getBBox]
  return [format "%.3f\t%.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Worst setup slack, functional mode at the slow corner, of the paths through
# a net, or into a register's D pin; ps. A net that no timed path crosses is
# written as "none".
proc net_slack {net_name} {
  set paths [find_timing_paths -through [get_nets $net_name] -path_delay max]
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# The places of the cells that a net drives, as x,y pairs joined by ";"
proc load_places {net units} {
  set places {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend places [string map {\t ,} [place_of [$iterm getInst] $units]]
    }
  }
  return [join $places ";"]
}

proc pin_slack {inst pin_name} {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == $pin_name"]
  set paths [find_timing_paths -to $pin -path_delay max]
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Registers by their RTL name: the instance name up to the suffix that
# synthesis appends after a dollar sign.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm QN] eq "NULL"} {
    continue
  }
  set name [plain [$inst getName]]
  regsub {\$.*$} $name {} name
  dict lappend registers $name $inst
}

# Nets that carry the same signal: the net and those behind buffers on it,
# each with its depth in buffers and its driver's place.
proc buffer_tree {net units} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net depth
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set place [place_of [$driver getInst] $units]
    } else {
      set bterm [lindex [$net getBTerms] 0]
      set box [$bterm getBBox]
      set place [format "%.3f\t%.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
    }
    lappend found [list [$net getName] $depth $place]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^BUF} [[$load getMaster] getName]]} {
        set output [[$load getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

set anchors [open $eco_dir/anchors.tsv w]
set cells [open $eco_dir/cells.tsv w]
set requests [open $eco_dir/anchor_requests.txt]
while {[gets $requests signal] >= 0} {
  lassign [split $signal :] kind reference
  switch $kind {
    qn - d {
      set matches [expr {[dict exists $registers $reference] ? [llength [dict get $registers $reference]] : 0}]
      if {$matches != 1} {
        error "register $reference matches $matches instances"
      }
      set flop [dict get $registers $reference]
      set pin [expr {$kind eq "qn" ? "QN" : "D"}]
      set net [[$flop findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "register $reference has no net on $pin"
      }
      # A D net is placed at its driver, the register at the flop
      set driver [$net getFirstOutput]
      set place [expr {$kind eq "d" && $driver ne "NULL" ? [place_of [$driver getInst] $units] : [place_of $flop $units]}]
      set slack [expr {$kind eq "d" ? [pin_slack $flop D] : [net_slack [$net getName]]}]
      puts $anchors [join [list $signal [$net getName] 0 $place [$flop getName] [place_of $flop $units] $slack \
        [load_places $net $units]] \t]
    }
    port {
      set port [$block findBTerm $reference]
      if {$port eq "NULL"} {
        error "no port $reference"
      }
      foreach entry [buffer_tree [$port getNet] $units] {
        lassign $entry net depth place
        puts $anchors [join [list $signal $net $depth $place {} {} {} [net_slack $net] \
          [load_places [$block findNet $net] $units]] \t]
      }
    }
    pin {
      lassign [split $reference /] inst_name pin_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "no instance $inst_name"
      }
      set net [[$inst findITerm $pin_name] getNet]
      foreach entry [buffer_tree $net $units] {
        lassign $entry net depth place
        puts $anchors [join [list $signal $net $depth $place {} {} {} [net_slack $net] \
          [load_places [$block findNet $net] $units]] \t]
      }
    }
    cell {
      # An input pin of a base cell that the patch connects anew: its net
      # now, and that net's driver with the nets on the driver's inputs, so
      # that the patch can confirm what the pin carries before it moves it.
      lassign [split $reference /] inst_name pin_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "no instance $inst_name"
      }
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
        error "instance $inst_name has no input pin $pin_name"
      }
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "the net on $reference has no driving cell"
      }
      set driver_inputs {}
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend driver_inputs [[$input getNet] getName]
        }
      }
      set place [place_of $inst $units]
      puts $anchors [join [list $signal [$net getName] 0 $place [$inst getName] $place [net_slack [$net getName]] \
        [load_places $net $units]] \t]
      puts $cells [join [list $signal [$net getName] [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] \
        [join $driver_inputs ,]] \t]
    }
    default {
      error "signal $signal is of no known kind"
    }
  }
}
close $requests
close $anchors
close $cells

# SPARES
set spares [open $eco_dir/spares.tsv w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(\d+)_(\w+)_(\d+)$} $name -> cluster role index]} {
    continue
  }
  set usable 1
  if {$role ni {tielo tiehi flop}} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low [$net getName]])} {
        set usable 0
      }
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set usable 0
      }
    }
  }
  puts $spares [join [list $name [[$inst getMaster] getName] $role $cluster $usable [place_of $inst $units]] \t]
}
close $spares
