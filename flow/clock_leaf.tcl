# Leaf clock buffers near their registers

# The global router keeps the clock layers (M5 to M7) for clock nets above the
# leaves only, so a long leaf net runs on M2 and M3 and its far pins break the
# 60 ps clock slew bar. A tree buffer (clkbuf_*) whose registers lie over
# CLOCK_LEAF_REACH um away moves, with the tree builder's dummy loads, to the
# centre of their bounding box; nets with other loads are only reported.

proc clock_leaf_is_register {term} {
  expr {[[$term getMTerm] getName] eq "CLK"
        && [regexp {^(DFF|SDF|DHL|DLL)} [[[$term getInst] getMaster] getName]]}
}

# Farthest register clock pin, in um
proc clock_leaf_reach {net driver} {
  lassign [$driver getAvgXY] found dx dy
  set far 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [clock_leaf_is_register $term]} {
      lassign [$term getAvgXY] found x y
      set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
    }
  }
  return [expr {$far / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc clock_leaf_centre {values} {
  set sorted [lsort -integer $values]
  return [expr {([lindex $sorted 0] + [lindex $sorted end]) / 2}]
}

# Give part of a leaf net's registers a copy of its buffer
# The registers are sorted along the longer side of their box and cut in two
# where the longer part is shortest. The copy takes the same input, and each
# buffer goes to the centre of its part.
proc clock_leaf_split {net inst} {
  set block [ord::get_db_block]
  set registers {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [clock_leaf_is_register $term]} {
      lassign [$term getAvgXY] found x y
      lappend registers [list $term $x $y]
    }
  }
  set xs [lmap register $registers {lindex $register 1}]
  set ys [lmap register $registers {lindex $register 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set registers [lsort -integer -index $axis $registers]

  # Cut where the longer of the two halves is shortest
  set values [lmap register $registers {lindex $register $axis}]
  set half 1
  set best inf
  for {set cut 1} {$cut < [llength $values]} {incr cut} {
    set span [expr {max([lindex $values $cut-1] - [lindex $values 0], [lindex $values end] - [lindex $values $cut])}]
    if {$span < $best} {
      set best $span
      set half $cut
    }
  }

  # Make the copy and its net
  set master [$inst getMaster]
  set copy [odb::dbInst_create $block $master [$inst getName]_split]
  set copy_net [odb::dbNet_create $block [$net getName]_split]
  $copy_net setSigType CLOCK
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      [$copy findITerm [[$term getMTerm] getName]] connect [$term getNet]
    } elseif {[$term isOutputSignal]} {
      [$copy findITerm [[$term getMTerm] getName]] connect $copy_net
    }
  }
  foreach register [lrange $registers $half end] {
    set term [lindex $register 0]
    $term disconnect
    $term connect $copy_net
  }
  global_connect

  # Put each buffer at the centre of its half
  foreach buffer [list $inst $copy] part [list [lrange $registers 0 [expr {$half - 1}]] [lrange $registers $half end]] {
    set mx [clock_leaf_centre [lmap register $part {lindex $register 1}]]
    set my [clock_leaf_centre [lmap register $part {lindex $register 2}]]
    $buffer setLocation [expr {$mx - [$master getWidth] / 2}] [expr {$my - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
  }
  set reaches {}
  foreach buffer [list $inst $copy] buffer_net [list $net $copy_net] {
    foreach term [$buffer getITerms] {
      if {[$term isOutputSignal]} {
        lappend reaches [clock_leaf_reach $buffer_net $term]
      }
    }
  }
  puts [format "clock: %s split, %d registers within %.1f um of %s and %d within %.1f um of %s" [$net getName] \
            $half [lindex $reaches 0] [$inst getName] [expr {[llength $registers] - $half}] [lindex $reaches 1] [$copy getName]]
}

proc clock_leaf_move {} {
  set block [ord::get_db_block]
  set moved 0
  set kept 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    # Sort the net's pins
    set driver ""
    set xs {}
    set ys {}
    set dummies {}
    set other 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      } elseif {[clock_leaf_is_register $term]} {
        lassign [$term getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      } elseif {[string match "clkload*" [[$term getInst] getName]]} {
        lappend dummies [$term getInst]
      } else {
        incr other
      }
    }
    if {$driver eq "" || [llength $xs] == 0} {
      continue
    }
    # Skip short nets and nets with other loads
    set reach [clock_leaf_reach $net $driver]
    if {$reach <= $::env(CLOCK_LEAF_REACH)} {
      continue
    }
    set inst [$driver getInst]
    if {$other > 0 || [llength [$net getBTerms]] > 0 || ![string match "clkbuf_*" [$inst getName]]} {
      puts [format "clock: %s reaches a register %.1f um away, kept (driver %s, %d other loads)" \
                [$net getName] $reach [$inst getName] $other]
      incr kept
      continue
    }
    # Move the buffer and its dummy loads
    set mx [clock_leaf_centre $xs]
    set my [clock_leaf_centre $ys]
    set master [$inst getMaster]
    set home [$inst getLocation]
    set homes {}
    foreach dummy $dummies {
      lappend homes [$dummy getLocation]
    }
    $inst setLocation [expr {$mx - [$master getWidth] / 2}] [expr {$my - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set offset [$master getWidth]
    foreach dummy $dummies {
      $dummy setLocation [expr {$mx + $offset}] [expr {$my - [[$dummy getMaster] getHeight] / 2}]
      $dummy setPlacementStatus PLACED
      incr offset [[$dummy getMaster] getWidth]
    }
    # Undo a move that does not shorten the reach
    set now [clock_leaf_reach $net $driver]
    if {$now >= $reach} {
      $inst setLocation {*}$home
      foreach dummy $dummies spot $homes {
        $dummy setLocation {*}$spot
      }
      puts [format "clock: %s reaches a register %.1f um away, kept (%.1f um at the registers' centre)" \
                [$net getName] $reach $now]
      incr kept
      continue
    }
    puts [format "clock: %s reaches a register %.1f um away, %s moved to the registers' centre, %.1f um now" \
              [$net getName] $reach [$inst getName] $now]
    incr moved

    # Split a net that is still too long into two halves along its longer side
    if {$now > $::env(CLOCK_LEAF_REACH)} {
      clock_leaf_split $net $inst
    }
  }
  puts "clock: $moved leaf buffers moved, $kept long clock nets kept"
  return $moved
}

# Legalize the moved cells
if {[clock_leaf_move] > 0} {
  detailed_placement
}
