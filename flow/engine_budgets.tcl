source flow/settings.tcl
set work_dir $::env(ENGINE_BUDGETS_DIR)
set layout_dir $::env(ENGINE_BUDGETS_LAYOUT)
set corner $::env(ENGINE_BUDGETS_CORNER)
set clock clk

# FLAT DESIGN, FUNCTIONAL MODE, ONE CORNER
# One corner a session, because a vertex's paths are those of the first
# scene only.
set libs [dict get [dict create ss $slow_libs ff $fast_libs] $corner]
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $layout_dir/final.odb
set scene func_$corner
set_mode func
define_scene $scene -mode func -liberty [concat $libs $macro_libs]
read_spef $::env(ENGINE_BUDGETS_SPEF)
set ::clock_tree_built 1
read_sdc -mode func constraints/func.sdc
# One search of both path types before the pins are read
set ends [find_timing_paths -path_delay min_max -scenes $scene -group_path_count 1]

# CLOCK REFERENCE
# Budgets count from the mean clock arrival at the registers, as the
# block's own port budgets do.
set period [get_property [get_clocks $clock] period]
set setup_uncertainty $::clk_setup_uncertainty
set hold_uncertainty $::hold_uncertainty
set mean [mean_clock_arrival $clock $scene]
puts [format "engine budgets: %s, period %.1f ps, uncertainty %.2f / %.1f ps, mean clock arrival %.1f ps" \
  $scene $period $setup_uncertainty $hold_uncertainty $mean]

# PINS BY NAME
set instances [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

proc find_pin {name} {
  set cut [string last / $name]
  set inst [dict get $::instances [string range $name 0 [expr {$cut - 1}]]]
  return [sta::db_to_sta_pin [$inst findITerm [string range $name [expr {$cut + 1}] end]]]
}

# Worst arrival and required time at a pin over the clock's paths, in ps
# from the mean clock arrival. For max paths: latest arrival,
# time still needed after the pin to the next mean edge (less the setup
# uncertainty), slack. For min paths: earliest arrival, earliest arrival
# that holds (less the hold uncertainty), slack.
proc pin_times {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set result {}
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) } [$path tag] -> path_scene path_clock]} continue
      if {$path_scene ne $::scene || $path_clock ne $::clock} continue
      set required [$path required]
      if {abs($required) > 1e-6} continue
      set arrival [expr {[$path arrival] * 1e12 - $::mean}]
      set required [expr {$required * 1e12 - $::mean}]
      if {$side eq "max"} {
        set needed [expr {$::period - $::setup_uncertainty - $required}]
        set slack [expr {$required - $arrival}]
        lappend result [list $arrival $needed $slack]
      } else {
        set holds [expr {$required - $::hold_uncertainty}]
        set slack [expr {$arrival - $required}]
        lappend result [list $arrival $holds $slack]
      }
    }
    $paths finish
  }
  if {![llength $result]} {
    return {- - -}
  }
  set pick [expr {$side eq "max" ? "max" : "min"}]
  set arrivals [lmap item $result {lindex $item 0}]
  set limits [lmap item $result {lindex $item 1}]
  set slacks [lmap item $result {lindex $item 2}]
  return [list [tcl::mathfunc::$pick {*}$arrivals] [tcl::mathfunc::max {*}$limits] [tcl::mathfunc::min {*}$slacks]]
}

# BOUNDARY PINS
source $work_dir/boundary.tcl
set worst [dict create]
set file [open $work_dir/pins_$corner.tsv w]
puts $file [join {kind engine interface ports net pin arrival needed slack early holds hold_slack
  driver_arrival driver_early} \t]
set count 0
foreach record $engine_boundary {
  lassign $record kind engine interface ports net launch pins
  set driver {- - - - - -}
  if {$kind eq "output"} {
    set driver_pin [find_pin [lindex $launch 0]]
    set driver [concat [pin_times $driver_pin max] [pin_times $driver_pin min]]
  }
  foreach name $pins {
    set pin [find_pin $name]
    set times [concat [pin_times $pin max] [pin_times $pin min] [lindex $driver 0] [lindex $driver 3]]
    set times [lmap value $times {expr {$value eq "-" ? "-" : [format %.1f $value]}}]
    puts $file [join [concat [list $kind $engine $interface $ports $net $name] $times] \t]
    incr count
    if {$kind eq "output" && [lindex $times 1] ne "-"} {
      set outside [expr {[lindex $times 1] + [lindex $times 0] - [lindex $times 6]}]
    } else {
      set outside [lindex $times 0]
    }
    foreach port $ports {
      set key [list $kind $engine $port]
      if {$kind ne "own" && $outside ne "-"
          && (![dict exists $worst $key] || $outside > [lindex [dict get $worst $key] 0])} {
        dict set worst $key [list $outside $name [lindex $launch 0]]
      }
    }
  }
}
close $file
puts "engine budgets: $count boundary pins measured at $corner"

# WIRE AND CELL DELAY OUTSIDE THE ENGINE
# On the worst setup path through the pin with the largest outside part of
# each port: that part split into the launch clock's offset from the mean,
# logic cells, repeaters, wires and the capture side (setup and the capture
# clock's offset), so that the distance can be scaled to another die. The wire
# that crosses the boundary is the top's in both directions, so an output's
# outside part starts at its register's output pin.
set file [open $work_dir/split_$corner.tsv w]
puts $file [join {kind engine port pin outside clock cells repeaters wires capture} \t]
dict for {key value} $worst {
  lassign $key kind engine port
  set through [find_pin [lindex $value 1]]
  set pin [find_pin [lindex $value [expr {$kind eq "input" ? 1 : 2}]]]
  set ends [find_timing_paths -through $through -path_delay max -scenes $scene -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} continue
  set end [lindex $ends 0]
  set points [get_property $end points]
  set counting [expr {$kind eq "input"}]
  set cells 0.0
  set repeaters 0.0
  set wires 0.0
  set clock_offset 0.0
  set capture 0.0
  set previous ""
  foreach point $points {
    set point_pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous eq ""} {
      set clock_offset [expr {$arrival - $mean}]
    } elseif {$counting} {
      if {[get_property $point_pin direction] eq "input"} {
        set wires [expr {$wires + $arrival - $previous}]
      } elseif {[regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects $point_pin] ref_name]]} {
        set repeaters [expr {$repeaters + $arrival - $previous}]
      } else {
        set cells [expr {$cells + $arrival - $previous}]
      }
    }
    if {$point_pin eq $pin} {
      set counting [expr {!$counting}]
      set at_pin $arrival
    }
    set previous $arrival
  }
  if {$kind eq "input"} {
    set outside [expr {$at_pin - $mean}]
  } else {
    set required [expr {$previous + [get_property $end slack]}]
    set capture [expr {$period - $setup_uncertainty - $required + $mean}]
    set outside [expr {$period - $setup_uncertainty - $required + $mean + $previous - $at_pin}]
    set clock_offset 0.0
  }
  puts $file [join [list $kind $engine $port [lindex $value 1] [format %.1f $outside] [format %.1f $clock_offset] \
    [format %.1f $cells] [format %.1f $repeaters] [format %.1f $wires] [format %.1f $capture]] \t]
}
close $file

# ONE-CYCLE LOOPS
# Worst setup path at SS from each engine's valid register through the top
# into the ready input of each engine, with the time spent on either side.
if {$corner eq "ss"} {
  set file [open $work_dir/loops.tsv w]
  puts $file [join {port launch_engine capture_engine startpoint endpoint launch_ps top_ps capture_ps slack_ps} \t]
  set launches [dict create]
  set ready_pins [dict create]
  foreach record $engine_boundary {
    lassign $record kind engine interface ports net launch pins
    if {$kind ne "input" || ![llength $launch]} continue
    set port [lindex $ports 0]
    foreach name $launch {
      regexp {^g_engine\[(\d+)\]} $name -> source
      dict lappend launches [list $port $source $engine] $name
    }
    dict lappend ready_pins [list $port $engine] {*}$pins
  }
  dict for {key names} $launches {
    lassign $key port source engine
    set pins [lmap name [lsort -unique [dict get $ready_pins [list $port $engine]]] {find_pin $name}]
    set clock_pins [lmap name [lsort -unique $names] {find_pin $name/CLK}]
    set ends [find_timing_paths -from $clock_pins -through $pins -path_delay max -scenes $scene \
      -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      puts $file [join [list $port $source $engine - - - - - -] \t]
      continue
    }
    set end [lindex $ends 0]
    set points [get_property $end points]
    set start_at ""
    set boundary_at ""
    foreach point $points {
      set name [get_full_name [get_property $point pin]]
      set arrival [get_property $point arrival]
      if {$start_at eq "" && [regexp {/(Q|QN)$} $name]} {
        set start_at $arrival
      }
      if {$boundary_at eq "" && [get_property $point pin] in $pins} {
        set boundary_at $arrival
      }
    }
    set slack [get_property $end slack]
    set launch_time [expr {$start_at - $mean}]
    set top_time [expr {$boundary_at - $start_at}]
    set capture_time [expr {$period - $setup_uncertainty - $slack - $boundary_at + $mean}]
    puts $file [join [list $port $source $engine \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
      [format %.1f $launch_time] [format %.1f $top_time] [format %.1f $capture_time] [format %.1f $slack]] \t]
  }
  close $file
  puts "engine budgets: wrote $work_dir/loops.tsv"
}
