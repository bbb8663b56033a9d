# Wider wires on the long clock nets that drive registers
#
# The clock pin slew bar is 60 ps at TT. On route 5 the one pin over it
# (60.4 ps, u_pixel_unpack.out_data[10]) sat 44 um from its BUFx12f driver, on
# a net that reaches registers 57 um away; the wire's resistance sets that
# slew. Every clock net that reaches a register clock pin farther than
# CLOCK_WIDE_REACH um (Manhattan, from the driver's pin) gets the width rule
# CLOCK_WIDE_NDR_WIDTH, which doubles the width on the clock's routing layers.
# Nets that already carry a rule (the trunk) keep it.

proc clock_wide_reach {net} {
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq ""} {
    return 0
  }
  lassign [$driver getAvgXY] found dx dy
  set far 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal] || [[$term getMTerm] getName] ne "CLK"} {
      continue
    }
    if {![regexp {^(DFF|SDF|DHL|DLL)} [[[$term getInst] getMaster] getName]]} {
      continue
    }
    lassign [$term getAvgXY] found x y
    set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
  }
  return [expr {$far / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc clock_widen_nets {} {
  set block [ord::get_db_block]
  set wide {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set reach [clock_wide_reach $net]
    if {$reach > $::env(CLOCK_WIDE_REACH)} {
      lappend wide [list [$net getName] $reach]
    }
  }
  if {[llength $wide]} {
    create_ndr -name clock_wide -spacing "*1" -width $::env(CLOCK_WIDE_NDR_WIDTH)
  }
  foreach entry $wide {
    lassign $entry name reach
    assign_ndr -ndr clock_wide -net $name
    puts [format "clock: %s reaches a register %.1f um away, wide wires" $name $reach]
  }
  puts "clock: [llength $wide] clock nets get wide wires"
}

clock_widen_nets
