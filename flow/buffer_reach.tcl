# Buffers back to their nets

# Timing-driven global placement leaves some of its buffers far from every
# pin that they drive or are driven by, at the core's lower edge, and the
# wires to them cost up to 540 ps at SS (the 1.1 GHz grade's first route,
# place6592 on a line-buffer read 95 um from its macro pin and its loads).
# Move each buffer that lies farther than PLACE_BUFFER_REACH (um) from every
# other pin of its nets to the centre of those pins, ahead of legalization.
# Port buffers and the clock nets stay where they are.
if {![info exists ::env(PLACE_BUFFER_REACH)] || $::env(PLACE_BUFFER_REACH) eq ""} {
  return
}
set block [ord::get_db_block]
set reach [expr {round($::env(PLACE_BUFFER_REACH) * [$block getDbUnitsPerMicron])}]

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set moved 0
set farthest 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match BUF* [$master getName]] || [$inst isFixed]} {
    continue
  }

  # Gather the other pins of its nets
  set xs {}
  set ys {}
  set skip 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      set skip 1
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lassign [pin_point $other] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {$skip || [llength $xs] == 0} {
    continue
  }

  # Move it if every pin is out of reach
  lassign [$inst getLocation] x y
  set nearest [tcl::mathfunc::min {*}[lmap px $xs py $ys {expr {abs($px - $x) + abs($py - $y)}}]]
  if {$nearest <= $reach} {
    continue
  }
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $inst setLocation $centre_x $centre_y
  incr moved
  set farthest [expr {max($farthest, $nearest)}]
}
puts [format "buffer reach: moved %d buffers that lay more than %s um from every pin of their nets, the farthest %.1f um" \
  $moved $::env(PLACE_BUFFER_REACH) [expr {$farthest / double([$block getDbUnitsPerMicron])}]]
