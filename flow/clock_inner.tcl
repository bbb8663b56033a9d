# Inner clock buffers near their loads

# The tree builder places a gated region's upper buffers on the branch points
# of its own layout and the legalizer then moves those that fall on a macro to
# the macro's edge. On the 1.1 GHz grade's route 18 this left the inner
# buffers of u_defect_fix's tree in one column at x = 29.4 um, and one of them
# drove 11 leaf buffers 60 um away: its farthest leaf came 97.1 ps after it at
# SS, and the region's latest sinks set the domain's skew (85.0 ps against 80).
# A tree buffer (clkbuf_*) that drives only tree buffers (and the tree
# builder's dummy loads), with one of them farther than CLOCK_INNER_REACH um,
# moves to the nearest room to the centre of their bounding box. Buffers
# nearer the leaves move first, so that their parents see where they now are.
# Nothing happens unless CLOCK_INNER_REACH is set.
if {![info exists ::env(CLOCK_INNER_REACH)] || $::env(CLOCK_INNER_REACH) eq ""} {
  return
}
source [file join [file dirname [file normalize [info script]]] clock_procs.tcl]

# The tree buffers that a clock buffer drives, or "" if it drives anything else
proc clock_inner_loads {inst} {
  set output [clock_output $inst]
  if {$output eq "NULL"} {
    return ""
  }
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
    return ""
  }
  set loads {}
  foreach term [$net getITerms] {
    if {$term eq $output || ![$term isInputSignal]} {
      continue
    }
    set name [[$term getInst] getName]
    if {[string match "clkload*" $name]} {
      continue
    }
    if {![string match "clkbuf_*" $name]} {
      return ""
    }
    lappend loads $term
  }
  return $loads
}

# Farthest load pin from the buffer's output, in database units
proc clock_inner_reach {inst loads} {
  set from [clock_point [clock_output $inst]]
  set far 0
  foreach term $loads {
    set far [expr {max($far, [clock_distance $from [clock_point $term]])}]
  }
  return $far
}

proc clock_inner_move {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set limit [expr {$::env(CLOCK_INNER_REACH) * $units}]

  # Inner buffers and their height above the leaves
  set inner {}
  foreach inst [$block getInsts] {
    if {[string match "clkbuf_*" [$inst getName]] && ![$inst isFixed]} {
      set loads [clock_inner_loads $inst]
      if {[llength $loads]} {
        dict set inner [$inst getName] $loads
      }
    }
  }
  proc clock_inner_height {name inner} {
    set height 0
    foreach term [dict get $inner $name] {
      set load [[$term getInst] getName]
      if {[dict exists $inner $load]} {
        set height [expr {max($height, 1 + [clock_inner_height $load $inner])}]
      }
    }
    return $height
  }
  set order {}
  foreach name [dict keys $inner] {
    lappend order [list [clock_inner_height $name $inner] $name]
  }

  set moved 0
  set kept 0
  foreach entry [lsort -integer -index 0 [lsort -index 1 $order]] {
    set name [lindex $entry 1]
    set inst [$block findInst $name]
    set loads [dict get $inner $name]
    set reach [clock_inner_reach $inst $loads]
    if {$reach <= $limit} {
      continue
    }
    set xs {}
    set ys {}
    foreach term $loads {
      lassign [clock_point $term] x y
      lappend xs $x
      lappend ys $y
    }
    set home [$inst getLocation]
    set dummies {}
    set homes {}
    foreach term [[[clock_output $inst] getNet] getITerms] {
      if {[string match "clkload*" [[$term getInst] getName]]} {
        lappend dummies [$term getInst]
        lappend homes [[$term getInst] getLocation]
      }
    }
    set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    clock_place $inst $cx $cy
    foreach dummy $dummies {
      lassign [$inst getLocation] x y
      clock_place $dummy [expr {$x + [[$inst getMaster] getWidth]}] $y
    }
    set now [clock_inner_reach $inst $loads]
    if {$now >= $reach} {
      $inst setLocation {*}$home
      foreach dummy $dummies spot $homes {
        $dummy setLocation {*}$spot
      }
      puts [format "clock: %s reaches a load %.1f um away, kept (%.1f um at the loads' centre)" \
                $name [expr {$reach / double($units)}] [expr {$now / double($units)}]]
      incr kept
      continue
    }
    puts [format "clock: %s reaches a load %.1f um away, moved to its loads' centre, %.1f um now" \
              $name [expr {$reach / double($units)}] [expr {$now / double($units)}]]
    incr moved
  }
  puts "clock: $moved inner buffers moved, $kept kept"
  # The branch balance finds the free room again after legalization
  unset -nocomplain ::clock_bin
  return $moved
}

if {[clock_inner_move] > 0} {
  detailed_placement
}
