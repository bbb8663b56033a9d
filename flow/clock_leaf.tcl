# Leaf clock buffers moved to their registers
#
# The clock pin slew bar is 60 ps at TT. The global router keeps the clock's
# layer range (M5 to M7) for clock nets that drive other clock cells only; a
# leaf net, which drives register clock pins, is routed on the signal layers,
# mostly M2 and M3. Route 6 had 9,280 um of leaf clock wire on M2 and M3 and
# 47 um above M4. On the pixel unpacker's tree the tree builder put a leaf
# BUFx12f 30 um from its ten registers: its net ran 79 um on M2 and M3 and its
# far pin read 68.5 ps of slew at TT. A width rule on M5 to M7 (the previous
# remedy) cannot reach those layers.
#
# A leaf net of a tree buffer (clkbuf_*) whose registers lie farther than
# CLOCK_LEAF_REACH um (Manhattan, from the driver's pin) gets its driver, and
# the tree builder's dummy loads (clkload*) on the net, moved to the centre of
# its register clock pins' bounding box, which shortens the path to the far
# pins; a move that would not shorten the reach is undone. The wire to the buffer's input is a clock net above
# the leaves and is routed on M5 to M7. Nets with other loads (SRAM clock pins,
# clock gates) are only reported. The caller legalizes the placement.

proc clock_leaf_is_register {term} {
  expr {[[$term getMTerm] getName] eq "CLK"
        && [regexp {^(DFF|SDF|DHL|DLL)} [[[$term getInst] getMaster] getName]]}
}

# The farthest register clock pin of a net from its driver's pin, in um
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

if {[clock_leaf_move] > 0} {
  detailed_placement
}
