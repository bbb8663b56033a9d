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
  }
  puts "clock: $moved leaf buffers moved, $kept long clock nets kept"
  return $moved
}

# Legalize the moved cells
if {[clock_leaf_move] > 0} {
  detailed_placement
}
