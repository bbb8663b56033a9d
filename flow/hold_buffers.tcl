# Hold buffers and scan chain links

# A hold buffer is a cell put in for hold: by OpenROAD's hold repair, which
# names each one hold<N>, or by the project's own steps, which tag each one
# with the database property hold_buffer (its value says what for: "scan link"
# for ECO 1's link buffers, "vid_ready flags" for the buffer of
# flow/port_flags.tcl)
proc is_hold_buffer {inst} {
  expr {[regexp {^hold[0-9]+$} [$inst getName]] || [odb::dbStringProperty_find $inst hold_buffer] ne "NULL"}
}

# The kinds of pin that a hold buffer ends on, through any further hold
# buffers: scan input, data input, reset, memory input, output port or logic
# input
proc hold_buffer_kinds {inst} {
  set seen {}
  set queue [list $inst]
  set kinds {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach term [$current getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      foreach load [[$term getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set sink [$load getInst]
        set pin [[$load getMTerm] getName]
        if {[is_hold_buffer $sink]} {
          if {[$sink getName] ni $seen} {
            lappend seen [$sink getName]
            lappend queue $sink
          }
        } elseif {[$sink isBlock]} {
          lappend kinds "memory input"
        } elseif {$pin eq "SI"} {
          lappend kinds "scan input"
        } elseif {$pin in {RESETN SETN}} {
          lappend kinds reset
        } elseif {$pin eq "D"} {
          lappend kinds "data input"
        } else {
          lappend kinds "logic input"
        }
      }
      if {[llength [[$term getNet] getBTerms]]} {
        lappend kinds "output port"
      }
    }
  }
  return [lsort -unique $kinds]
}

# Count the hold buffers by the pin that they end on; a buffer that ends on
# pins of several kinds counts once in each
proc hold_buffers {block} {
  set counts [dict create all 0 "scan input" 0 "data input" 0 reset 0 "memory input" 0 "output port" 0 "logic input" 0]
  foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
      continue
    }
    dict incr counts all
    foreach kind [hold_buffer_kinds $inst] {
      dict incr counts $kind
    }
  }
  return $counts
}

# The instance that drives a net, or "" for a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A scan chain link is the scan input (SI) of a scan flip-flop. Walking back
# from it through hold buffers ends at the previous register's output or at a
# scan input port's buffer. Returns a list of {instance hold_buffer_count
# source}, one entry a link, where source is the instance found at the end of
# the walk.
proc scan_links {block} {
  set links {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set count 0
    set driver [net_driver [[$inst findITerm SI] getNet]]

    # Skip spare flip-flops, whose SI is tied
    if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
      continue
    }
    while {$driver ne "" && [is_hold_buffer $driver]} {
      incr count
      set driver [net_driver [[$driver findITerm A] getNet]]
    }
    lappend links [list $inst $count $driver]
  }
  return $links
}
