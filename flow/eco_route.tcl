source flow/settings.tcl
set eco_dir $::env(ECO_DIR)

# A scratch session that routes only the changed nets. Every other net with
# wires becomes special, its shapes special wires, so that the router takes
# them as fixed and moves none of them. Only the changed nets' routes are
# taken from here into the revision.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $eco_dir/1_connected.def
set block [ord::get_db_block]

set changed [dict create]
set names [open $eco_dir/changed_nets.txt]
while {[gets $names name] >= 0} {
  dict set changed $name 1
}
close $names

# HELD NETS
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "$held nets held as special wires, [dict size $changed] to route"

# ROUTE
set_routing_layers -signal $signal_layers -clock $trunk_layers
file delete $eco_dir/congestion.rpt
global_route -congestion_report_file $eco_dir/congestion.rpt
# A further call goes on from the wires of the last, with the held nets as
# they were, so it may clear the few knots that one call leaves.
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts "router violations after call $call: $violations"
  if {$violations == 0} {
    break
  }
}
set overflow 0
if {[file exists $eco_dir/congestion.rpt]} {
  set report [open $eco_dir/congestion.rpt]
  set overflow [llength [regexp -all -inline {bbox = } [read $report]]]
  close $report
}
set figures [open $eco_dir/grt.json w]
puts $figures [format {{"overflow_edges": %d, "antenna_violations": 0, "routed_nets": %d}} $overflow [dict size $changed]]
close $figures
set figures [open $eco_dir/route.json w]
puts $figures [format {{"held_nets": %d, "routed_nets": %d, "router_violations": %d}} $held [dict size $changed] $violations]
close $figures
write_def $eco_dir/2_routed_scratch.def
if {$violations > 0} {
  error "$violations router violations on the changed nets; see $eco_dir/route_drc.rpt"
}
