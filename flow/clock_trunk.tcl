# Clock trunk and taps

# Estimate clock wires on the layers that carry the trunk and the upper tree
# levels, M6 across and M5 up, rather than at the platform's 51 ohm/um. With
# M5 alone the east end of the trunk came out 35 ps early against the west
# after routing.
set_wire_rc -clock -layers {M5 M6}

source [file join [file dirname [file normalize [info script]]] clock_procs.tcl]

# Median point of some pins
proc clock_median {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [clock_point $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set middle [expr {[llength $xs] / 2}]
  return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

# Group sinks by trunk zone, folding small groups into their larger neighbour
proc clock_zones {iterms start width smallest} {
  set zones [dict create]
  foreach iterm $iterms {
    set zone [expr {max(0, ([lindex [clock_point $iterm] 0] - $start) / $width)}]
    dict lappend zones $zone $iterm
  }
  set zones [lsort -integer -index 0 -stride 2 $zones]
  while {[dict size $zones] > 1} {
    set small ""
    dict for {zone members} $zones {
      if {[llength $members] < $smallest && ($small == "" || [llength $members] < [llength [dict get $zones $small]])} {
        set small $zone
      }
    }
    if {$small == ""} {
      break
    }
    set keys [dict keys $zones]
    set position [lsearch $keys $small]
    set neighbours [lsearch -all -inline -not [list [lindex $keys [expr {$position - 1}]] [lindex $keys [expr {$position + 1}]]] {}]
    set target [lindex $neighbours 0]
    foreach zone $neighbours {
      if {[llength [dict get $zones $zone]] > [llength [dict get $zones $target]]} {
        set target $zone
      }
    }
    dict lappend zones $target {*}[dict get $zones $small]
    dict unset zones $small
  }
  return [dict values $zones]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set tap_master [[ord::get_db] findMaster $::env(CLOCK_TAP_BUFFER)]
set spacing [expr {round($::env(CLOCK_TRUNK_SPACING) * $dbu)}]
set smallest $::env(CLOCK_ZONE_MIN_SINKS)
set port [$block findBTerm $::env(CLOCK_TRUNK_PORT)]
set root_net [$port getNet]
set port_box [$port getBBox]
set start_x [expr {max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin] + [$trunk_master getWidth])}]
set start_y [$core yMin]

# Take the SRAM clock pins off their nets until their branches are built
set sram_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL" && [clock_is_macro_clock $iterm]} {
      lappend sram_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "clock: [llength $sram_pins] SRAM clock pins taken off their nets"

# Sort the trunk's loads into clock gates and the ungated branch
set gates {}
set ungated {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[clock_is_gate [$iterm getInst]]} {
    lappend gates [$iterm getInst]
  } else {
    lappend ungated $iterm
  }
}
if {![llength $gates] || ![llength $ungated]} {
  utl::error FLW 941 "clock: [llength $gates] clock gates and [llength $ungated] ungated loads on [$root_net getName]"
}

# Give each zone of a gate's sinks its own copy of the gate, at the zone's median
set taps {}
set branch_nets [dict create [$root_net getName] {}]
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {![llength $sinks]} {
    dict set branch_nets [$gated getName] [list [$gated getName]]
    lappend taps [list [$gate getName] [clock_point [$gate findITerm CLK]] [$gate findITerm CLK] [$gate getName]]
    continue
  }
  set copy 0
  foreach zone [clock_zones $sinks $start_x $spacing $smallest] {
    if {$copy == 0} {
      set zone_gate $gate
      set zone_net $gated
    } else {
      set zone_gate [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$copy]
      $zone_gate setPlacementStatus PLACED
      foreach pin {ENA SE} {
        [$zone_gate findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$zone_gate findITerm CLK] connect $root_net
      set zone_net [clock_new_net [$gated getName]_$copy]
      [$zone_gate findITerm GCLK] connect $zone_net
      foreach iterm $zone {
        $iterm disconnect
        $iterm connect $zone_net
      }
    }
    set point [clock_median $zone]
    clock_place $zone_gate {*}$point
    dict lappend branch_nets [$gated getName] [$zone_net getName]
    lappend taps [list [$zone_gate getName] $point [$zone_gate findITerm CLK] [$zone_gate getName]]
    incr copy
  }
  if {$copy > 1} {
    puts "clock: [$gate getName] copied for [expr {$copy - 1}] more trunk zones"
  }
}

# Give each zone of the ungated branch a tap buffer at the zone's median
set zone_index 0
foreach zone [clock_zones $ungated $start_x $spacing $smallest] {
  set point [clock_median $zone]
  set zone_net [clock_new_net clock_ungated_net_$zone_index]
  foreach iterm $zone {
    $iterm disconnect
    $iterm connect $zone_net
  }
  set buffer [clock_place_buffer clock_ungated_$zone_index $tap_master [lindex $point 0] $start_y $root_net $zone_net]
  dict lappend branch_nets [$root_net getName] [$zone_net getName]
  lappend taps [list clock_ungated_$zone_index $point [clock_input $buffer] [$buffer getName]]
  incr zone_index
}

# Run the trunk north from the port and then east at the farthest tap's height
set east_x $start_x
set trunk_y $start_y
foreach tap $taps {
  lassign [lindex $tap 1] x y
  if {$x >= $east_x} {
    set east_x $x
    set trunk_y $y
  }
}
set rise [expr {max(0, $trunk_y - $start_y)}]
set buffer_count [expr {($rise + $east_x - $start_x) / $spacing + 1}]
puts [format "clock: trunk from %.1f %.1f north to %.1f and east to %.1f um, %d buffers, %d taps" \
  [expr {$start_x / double($dbu)}] [expr {$start_y / double($dbu)}] [expr {$trunk_y / double($dbu)}] \
  [expr {$east_x / double($dbu)}] $buffer_count [llength $taps]]

# Place a trunk buffer every CLOCK_TRUNK_SPACING along the wire
set segments {}
set input $root_net
for {set index 0} {$index < $buffer_count} {incr index} {
  set along [expr {$index * $spacing}]
  if {$along <= $rise} {
    set point [list $start_x [expr {$start_y + $along}]]
  } else {
    set point [list [expr {$start_x + $along - $rise}] $trunk_y]
  }
  set output [clock_new_net clock_trunk_net_$index]
  clock_place_buffer clock_trunk_$index $trunk_master {*}$point $input $output
  lappend segments $output
  set input $output
}

# Give each trunk segment but the last a rib buffer, which carries its taps
# so that their wires do not load the trunk
set last [expr {$buffer_count - 1}]
set ribs [dict create]
foreach tap $taps {
  set x [expr {max($start_x, [lindex $tap 1 0])}]
  set index [expr {min($last, ($rise + $x - $start_x) / $spacing)}]
  if {$index < $last} {
    dict lappend ribs $index $x
  }
}
set carriers {}
for {set index 0} {$index < $buffer_count} {incr index} {
  set segment [lindex $segments $index]
  if {[dict exists $ribs $index]} {
    set xs [dict get $ribs $index]
    set rib [clock_new_net clock_rib_net_$index]
    clock_place_buffer clock_rib_$index $tap_master [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $trunk_y $segment $rib
    set segment $rib
  }
  lappend carriers $segment
}

# Hang each tap on its segment's rib, through a tap buffer where it lies off the trunk
set reach [expr {round($::env(CLOCK_TAP_REACH) * $dbu)}]
set ::clock_taps {}
foreach tap $taps {
  lassign $tap name point iterm
  set x [expr {max($start_x, [lindex $point 0])}]
  set carrier [lindex $carriers [expr {min($last, ($rise + $x - $start_x) / $spacing)}]]
  $iterm disconnect
  if {![clock_is_gate [$iterm getInst]]} {
    clock_place [$iterm getInst] $x $trunk_y
  }
  if {[clock_distance $point [list $x $trunk_y]] > $reach && [clock_is_gate [$iterm getInst]]} {
    set branch [clock_new_net clock_tap_net_[llength $::clock_taps]]
    $iterm connect $branch
    set iterm [clock_input [clock_place_buffer clock_tap_[llength $::clock_taps] $tap_master $x $trunk_y $carrier $branch]]
  } else {
    $iterm connect $carrier
  }
  set inst_name [[$iterm getInst] getName]
  lappend ::clock_taps [list $name [lindex $tap 3] $inst_name [[$iterm getMTerm] getName] $x $trunk_y]
  puts [format "clock: %-50s at %6.1f %6.1f um on %s" $name [expr {[lindex $point 0] / double($dbu)}] \
    [expr {[lindex $point 1] / double($dbu)}] [$carrier getName]]
}

# Note where each SRAM clock pin belongs: any tree of its gate's copies, or of the ungated zones
set ::clock_sram_pins {}
foreach entry $sram_pins {
  lassign $entry inst_name pin_name net_name
  set branches [list $net_name]
  if {[dict exists $branch_nets $net_name]} {
    set branches [dict get $branch_nets $net_name]
  }
  lappend ::clock_sram_pins [list $inst_name $pin_name $branches]
}

# Keep the trunk on single-width wires at double spacing
create_ndr -name clock_trunk -spacing $::env(CLOCK_TRUNK_NDR_SPACING) -width $::env(CLOCK_TRUNK_NDR_WIDTH)
foreach net [concat [list $root_net] $segments] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Build the trees below the gates and ungated zones, and small trees for the other clocks
set tree_nets {}
dict for {name nets} $branch_nets {
  foreach net_name $nets {
    if {[llength [[$block findNet $net_name] getITerms]] > 1} {
      lappend tree_nets $net_name
    }
  }
}
foreach name $::env(CLOCK_OTHER_PORTS) {
  lappend tree_nets [[[$block findBTerm $name] getNet] getName]
}
# Leave out the long-wire repair, which would buffer the trunk again
set ::env(CTS_ARGS) [list -sink_clustering_enable -clk_nets $tree_nets {*}$::env(CLOCK_TREE_ARGS)]
puts "clock: trees on [llength $tree_nets] nets"
