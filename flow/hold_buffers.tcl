# HOLD BUFFERS BY CAUSE
# Each hold buffer of the routed database with the driver that its chain of
# buffers starts from and the pins that it ends on, for flow/hold_classes.py.
set layout_dir $::env(LAYOUT_DIR)
read_db $layout_dir/final.odb
set block [ord::get_db_block]

proc is_hold_buffer {inst} {
  return [string match hold* [$inst getName]]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Ends: the pins beyond every hold buffer that the net leads to
proc chain_ends {net} {
  set ends {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_hold_buffer $load]} {
      set ends [concat $ends [chain_ends [[$load getFirstOutput] getNet]]]
    } else {
      set kind [expr {[[$load getMaster] isBlock] ? "macro" : "cell"}]
      lappend ends "$kind:[$load getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend ends "port:[$bterm getName]"
  }
  return $ends
}

# Start: the driver before every buffer, or an input port
proc chain_start {inst} {
  set net [input_net $inst]
  foreach bterm [$net getBTerms] {
    return "port:[$bterm getName]"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[is_buffer $driver]} {
        return [chain_start $driver]
      }
      return "cell:[$driver getName]/[[$iterm getMTerm] getName]"
    }
  }
  return "none"
}

set table [open $::env(HOLD_TABLE) w]
foreach inst [$block getInsts] {
  if {[is_hold_buffer $inst]} {
    puts $table [join [list [$inst getName] [[$inst getMaster] getName] [chain_start $inst] \
      [join [chain_ends [[$inst getFirstOutput] getNet]] " "]] \t]
  }
}
close $table
