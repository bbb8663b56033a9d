# Scan chain stitching

# Follow a clock net back through buffers and clock gates to its port
proc scan_clock_root {net} {
  while {$net != "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin != "NULL" && [string match ICG* [[$inst getMaster] getName]]} {
      set net [$clock_pin getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Find the flip-flops that a net reaches through combinational cells
proc scan_flops_after {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      if {[[$iterm getMTerm] getName] == "D"} {
        lappend found $inst
      }
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock] && [$inst findITerm CLK] == "NULL"} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend found {*}[scan_flops_after [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Position on a Hilbert curve of 2^order cells a side
proc scan_hilbert {order x y} {
  set size [expr {1 << $order}]
  set distance 0
  for {set step [expr {$size >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    set distance [expr {$distance + $step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $distance
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc scan_reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc scan_pin_point {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_port_buffer {name master location} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set buffer [odb::dbInst_create $block $master $name]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [lindex $location 0]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [lindex $location 1]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc scan_buffer_pins {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == "INPUT"} {
      set input [$mterm getName]
    } elseif {[$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == "OUTPUT"} {
      set output [$mterm getName]
    }
  }
  return [list $input $output]
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
lassign [scan_buffer_pins $buffer_master] buffer_input buffer_output
set enable_master [[ord::get_db] findMaster $::env(SCAN_ENABLE_BUFFER)]
lassign [scan_buffer_pins $enable_master] enable_input enable_output

# Count the scan ports
set scan_in_ports {}
set scan_out_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    dict set scan_in_ports $index $bterm
  }
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    dict set scan_out_ports $index $bterm
  }
}
set chain_total [dict size $scan_in_ports]
if {$chain_total == 0 || [dict size $scan_out_ports] != $chain_total} {
  utl::error FLW 931 "scan: [dict size $scan_in_ports] scan inputs and [dict size $scan_out_ports] scan outputs"
}

# Sort the scan flip-flops by clock domain
set domain_flops [dict create]
set flop_domain [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} {
    continue
  }
  if {![string match SDFH* $master]} {
    utl::error FLW 932 "scan: [$inst getName] ($master) is not clocked on the rising edge"
  }
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  if {$root == ""} {
    utl::error FLW 933 "scan: the clock of [$inst getName] does not trace back to a port"
  }
  dict lappend domain_flops $root $inst
  dict set flop_domain $inst $root
}

# Pair each synchronizer's first stage with its second
set sync_pattern [string cat {\.} $::env(SCAN_SYNC_FIRST_STAGE) {(\\?\[\d+\\?\])?(\$|$)}]
set second_stage [dict create]
foreach inst [dict keys $flop_domain] {
  if {![regexp $sync_pattern [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm QN] getNet]
  set next {}
  if {$output != "NULL"} {
    set next [scan_flops_after $output 2]
  }
  if {[llength $next] != 1 || [dict get $flop_domain [lindex $next 0]] != [dict get $flop_domain $inst]} {
    utl::error FLW 934 "scan: synchronizer stage [$inst getName] does not feed exactly one flip-flop of its domain"
  }
  dict set second_stage $inst [lindex $next 0]
}
set paired [dict values $second_stage]
puts "scan: [dict size $second_stage] synchronizer first stages kept ahead of their second stage"

# Check the chain plan against the clock domains
set domain_chains [dict create {*}$::env(SCAN_CHAINS)]
foreach domain [dict keys $domain_flops] {
  if {![dict exists $domain_chains $domain]} {
    utl::error FLW 935 "scan: SCAN_CHAINS has no chains for $domain"
  }
}
set planned 0
dict for {domain count} $domain_chains {
  incr planned $count
  if {![dict exists $domain_flops $domain] || $count < 1} {
    utl::error FLW 938 "scan: SCAN_CHAINS plans $count chains on $domain, which clocks no scan flip-flop"
  }
}
if {$planned != $chain_total} {
  utl::error FLW 939 "scan: SCAN_CHAINS plans $planned chains for $chain_total scan ports"
}

# Order each domain along a Hilbert curve and cut it into equal chains
set order 10
set span [expr {max([$die dx], [$die dy])}]
set chains {}
dict for {domain chain_count} $domain_chains {
  set flops [dict get $domain_flops $domain]
  set domain_list {}
  set keyed {}
  foreach inst $flops {
    if {$inst in $paired} {
      continue
    }
    set unit [list $inst]
    if {[dict exists $second_stage $inst]} {
      lappend unit [dict get $second_stage $inst]
    }
    lassign [scan_centre $inst] x y
    set cell_x [expr {min((1 << $order) - 1, ($x - [$die xMin]) * (1 << $order) / $span)}]
    set cell_y [expr {min((1 << $order) - 1, ($y - [$die yMin]) * (1 << $order) / $span)}]
    lappend keyed [list [scan_hilbert $order $cell_x $cell_y] $unit]
  }
  set units [lsort -integer -index 0 $keyed]
  set remaining [llength $flops]
  set position 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set target [expr {round(double($remaining) / ($chain_count - $chain))}]
    set members {}
    while {$position < [llength $units] && ([llength $members] < $target || $chain == $chain_count - 1)} {
      lappend members {*}[lindex $units $position 1]
      incr position
    }
    incr remaining -[llength $members]
    lappend domain_list [list $domain $members]
  }

  # Number the domain's chains from west to east, like the scan ports
  set located {}
  foreach chain $domain_list {
    set total 0
    foreach inst [lindex $chain 1] {
      incr total [lindex [scan_centre $inst] 0]
    }
    lappend located [list [expr {$total / [llength [lindex $chain 1]]}] $chain]
  }
  foreach entry [lsort -integer -index 0 $located] {
    lappend chains [lindex $entry 1]
  }
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# Generated by flow/scan_stitch.tcl: chain, ports, clock, length and output polarity, then its flip-flops from scan_in"
set index 0
foreach chain $chains {
  lassign $chain domain members
  set scan_in [dict get $scan_in_ports $index]
  set scan_out [dict get $scan_out_ports $index]
  set in_point [scan_pin_point $scan_in]
  set out_point [scan_pin_point $scan_out]

  # Start the chain at the end nearer its scan input
  set first [scan_centre [lindex $members 0]]
  set last [scan_centre [lindex $members end]]
  if {[scan_distance $first $out_point] + [scan_distance $last $in_point] < [scan_distance $first $in_point] + [scan_distance $last $out_point]} {
    set reversed [lreverse $members]
    # Keep each first stage directly ahead of its second stage
    set members {}
    for {set position 0} {$position < [llength $reversed]} {incr position} {
      set inst [lindex $reversed $position]
      set next [lindex $reversed [expr {$position + 1}]]
      if {$next != "" && [dict exists $second_stage $next] && [dict get $second_stage $next] == $inst} {
        lappend members $next $inst
        incr position
      } else {
        lappend members $inst
      }
    }
  }

  # Buffer the scan input into the first flip-flop
  set input_net [$scan_in getNet]
  if {$input_net == "NULL"} {
    set input_net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $input_net
  }
  set input_buffer [scan_port_buffer scan_in_buffer_$index $buffer_master $in_point]
  [$input_buffer findITerm $buffer_input] connect $input_net
  set link [odb::dbNet_create $block scan_in_buffered_$index]
  [$input_buffer findITerm $buffer_output] connect $link

  # Link each flip-flop's output to the next one's scan input
  foreach inst $members {
    scan_reconnect [$inst findITerm SI] $link
    set output [$inst findITerm QN]
    set link [$output getNet]
    if {$link == "NULL"} {
      set link [odb::dbNet_create $block scan_link_[string map {\\ {} [ _ ] _ . _ $ _} [$inst getName]]]
      $output connect $link
    }
  }

  # Replace the tie cell on the scan output, and any buffer after it, with a buffer from the last flip-flop
  set output_net [$scan_out getNet]
  if {$output_net != "NULL"} {
    $scan_out disconnect
  }
  while {$output_net != "NULL" && [llength [$output_net getBTerms]] == 0 && [llength [$output_net getITerms]] == 1} {
    set driver [[lindex [$output_net getITerms] 0] getInst]
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] > 1 || (![llength $inputs] && ![string match TIE* [[$driver getMaster] getName]])} {
      utl::error FLW 936 "scan: [$scan_out getName] is driven by [$driver getName], not a tie cell"
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $output_net
    set output_net [lindex $inputs 0]
    if {$output_net == ""} {
      set output_net "NULL"
    }
  }
  set output_net [odb::dbNet_create $block [$scan_out getName]]
  if {$output_net == "NULL"} {
    utl::error FLW 937 "scan: the net [$scan_out getName] is taken"
  }
  $scan_out connect $output_net
  set output_buffer [scan_port_buffer scan_out_buffer_$index $buffer_master $out_point]
  [$output_buffer findITerm $buffer_input] connect $link
  [$output_buffer findITerm $buffer_output] connect $output_net

  set length [llength $members]
  set polarity [expr {$length % 2 ? "inverting" : "true"}]
  puts $chain_file "chain $index [$scan_in getName] [$scan_out getName] $domain $length $polarity"
  foreach inst $members {
    puts $chain_file "  [$inst getName]"
  }
  puts [format "scan: chain %2d on %-8s %4d flip-flops, %s" $index $domain $length $polarity]
  incr index
}
close $chain_file
puts "scan: stitched $index chains, listed in $::env(RESULTS_DIR)/scan_chains.txt"

# Drive the scan enable through a buffer tree, groups of nearby pins at a time
set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [scan_centre [$iterm getInst]] x y
    set cell_x [expr {min((1 << $order) - 1, ($x - [$die xMin]) * (1 << $order) / $span)}]
    set cell_y [expr {min((1 << $order) - 1, ($y - [$die yMin]) * (1 << $order) / $span)}]
    lappend loads [list [scan_hilbert $order $cell_x $cell_y] $iterm [list $x $y]]
  }
}
set group_size $::env(SCAN_ENABLE_FANOUT)
set level 0
while {[llength $loads] > $group_size} {
  set drivers {}
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $group_size} {
    set group [lrange $loads $first [expr {$first + $group_size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 2 0]
      incr sum_y [lindex $load 2 1]
    }
    set point [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    set name scan_enable_buffer_${level}_[llength $drivers]
    set buffer [scan_port_buffer $name $enable_master $point]
    set net [odb::dbNet_create $block scan_enable_net_${level}_[llength $drivers]]
    foreach load $group {
      scan_reconnect [lindex $load 1] $net
    }
    [$buffer findITerm $enable_output] connect $net
    [$buffer findITerm $enable_input] connect $enable_net
    lappend drivers [list [lindex $group 0 0] [$buffer findITerm $enable_input] $point]
  }
  puts "scan: scan enable tree level $level with [llength $drivers] buffers"
  set loads $drivers
  incr level
}
