source flow/settings.tcl
source flow/spare_count.tcl
set eco_dir $::env(ECO_DIR)

# Connects the patch to its spares on the routed base. Every net whose pins
# change loses its wires, to be routed again; all other wires stay.
read_db $::env(ECO_BASE)/final.odb
set block [ord::get_db_block]
set changed [dict create]

proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc mark {net} {
  global changed
  dict set changed [$net getName] 1
}

proc release {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    set keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $keep
    mark $net
  }
}

# A spare gate becomes a patch gate: it is no longer kept, and its output
# drives a net of the gate's name.
proc eco_take {spare net_name} {
  set inst [[ord::get_db_block] findInst $spare]
  if {$inst eq "NULL"} {
    error "no spare $spare"
  }
  $inst setDoNotTouch 0
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  [$inst getFirstOutput] connect $net
  mark $net
}

proc eco_input {spare pin net_name} {
  set iterm [[[ord::get_db_block] findInst $spare] findITerm $pin]
  release $iterm
  set net [net_named $net_name]
  $iterm connect $net
  mark $net
}

# The high tie of the spare's own cluster
proc eco_high {spare pin tie net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    set tie_inst [$block findInst $tie]
    $tie_inst setDoNotTouch 0
    [$tie_inst findITerm H] connect $net
  }
  set iterm [[$block findInst $spare] findITerm $pin]
  release $iterm
  $iterm connect $net
  mark $net
}

proc eco_rewire {flop pin net_name} {
  set iterm [[[ord::get_db_block] findInst $flop] findITerm $pin]
  release $iterm
  set net [net_named $net_name]
  $iterm connect $net
  mark $net
}

source $eco_dir/edits.tcl

set rewired [open $eco_dir/rewired.txt w]
foreach line [split [exec grep {^eco_rewire} $eco_dir/edits.tcl] \n] {
  puts $rewired [lrange $line 1 2]
}
close $rewired

# NETS TO ROUTE
set names [open $eco_dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $names $name
}
close $names
puts "[dict size $changed] nets to route"

report_spares $block eco_connect $eco_dir/spares_eco_connect.json
write_db $eco_dir/1_connected.odb
write_def $eco_dir/1_connected.def
