# ECO 2 patch on the spare cells, metal only

package require json

set start $::env(ECO_START)
set script_dir [file dirname [file normalize [info script]]]
set output $::env(ECO_OUTPUT)
set work $::env(ECO_WORK)
file mkdir $work
puts "eco: patch [file tail $::env(ECO_PATCH_JSON)] onto the spare cells of $start"
read_db $start
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set units [$block getDbUnitsPerMicron]

# Index the instances by their plain names
set plain_names [dict create]
foreach inst [$block getInsts] {
  dict set plain_names [string map {\\ {}} [$inst getName]] $inst
}

proc find_register {register} {
  set found {}
  dict for {name inst} $::plain_names {
    if {[string first "$register\$" $name] == 0 && [regexp {^\$_[A-Z]+_[A-Z0-9]+_$} [string range $name [string length $register] end]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 971 "eco: [llength $found] registers named $register, not one"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 972 "eco: [$inst getName]/$pin has no net"
  }
  return $net
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_point {iterm} {
  return [inst_centre [$iterm getInst]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns {value} {
  return [format %.1f [expr {$value / double($::units)}]]
}

# Read a net's wiring as layers and shapes
# Each shape is {layer xMin yMin xMax yMax}; a via gives one shape on each of
# its layers.
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$shape getBox]
        set origin_box [$via getBBox]
        set dx [expr {[$box xMin] - [$origin_box xMin]}]
        set dy [expr {[$box yMin] - [$origin_box yMin]}]
        foreach via_box [$via getBoxes] {
          lappend shapes [list [[$via_box getTechLayer] getName] [expr {[$via_box xMin] + $dx}] [expr {[$via_box yMin] + $dy}] \
            [expr {[$via_box xMax] + $dx}] [expr {[$via_box yMax] + $dy}]]
        }
      } else {
        set box [$shape getBox]
        lappend shapes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# Layers that no change may touch
set held_layers $::env(ECO_HELD_LAYERS)
proc held_shapes {net} {
  set held {}
  foreach shape [wire_shapes $net] {
    if {[lindex $shape 0] in $::held_layers} {
      lappend held $shape
    }
  }
  return [lsort $held]
}

# Record every net's shapes on the held layers before any change
set held_before [dict create]
set held_count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set held [held_shapes $net]
  if {[llength $held]} {
    dict set held_before [$net getName] $held
    incr held_count [llength $held]
  }
}
puts "eco: [dict size $held_before] nets have $held_count shapes on [join $held_layers {, }]"

# Read the gate functions from the Liberty files
proc read_functions {paths} {
  set functions [dict create]
  foreach path $paths {
    set handle [open $path]
    set cell ""
    while {[gets $handle line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
        regsub {_ASAP7_75t_[A-Z]+$} $name {} cell
      } elseif {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> pin]} {
      } elseif {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
        set expression [string map {! ~ * & + |} $function]
        regsub -all {\m([A-Z][A-Z0-9]*)\M} $expression {$in(\1)} expression
        dict set functions $cell $pin $expression
      }
    }
    close $handle
  }
  return $functions
}
set functions [read_functions [glob $::env(ECO_PATCH_DIR)/{SIMPLE,INVBUF,AO,OA}_*.lib]]
puts "eco: functions of [dict size $functions] gates read"

# Simulate every net on random patterns, bit-parallel
# Leaves are ports, flip-flop and macro outputs. The address, strobes and the
# transfer registers are weighted so that word decodes and writes occur.
set width 4096
set mask [expr {(1 << $width) - 1}]
expr {srand(11)}
proc random_word {} {
  set value 0
  for {set index 0} {$index < $::width / 32} {incr index} {
    set value [expr {($value << 32) | int(rand() * 4294967296.0)}]
  }
  return $value
}
proc weighted_word {weight} {
  switch $weight {
    low {return [expr {[random_word] & [random_word] & [random_word] & [random_word]}]}
    high {return [expr {[random_word] | [random_word] | [random_word]}]}
  }
  return [random_word]
}

set weights [dict create]
proc weigh_port {pattern weight} {
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      dict set ::weights [[$bterm getNet] getName] $weight
    }
  }
}
proc weigh_register {register weight} {
  dict set ::weights [[pin_net [find_register $register] QN] getName] [dict get {low high high low} $weight]
}
for {set bit 6} {$bit < 16} {incr bit} {
  weigh_port "paddr\\\[$bit\\\]" low
}
foreach name {psel penable pstrb*} {
  weigh_port $name high
}
weigh_register u_apb_regs.pready high
weigh_register u_apb_regs.pslverr low
weigh_register u_apb_regs.in_transfer low

set values [dict create]
proc net_value {net} {
  set name [$net getName]
  if {[dict exists $::values $name]} {
    return [dict get $::values $name]
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      break
    }
  }
  set value ""
  if {$driver ne ""} {
    set master [[$driver getInst] getMaster]
    regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {} cell
    set pin [[$driver getMTerm] getName]
    if {[string match TIELO* $cell]} {
      set value 0
    } elseif {[string match TIEHI* $cell]} {
      set value $::mask
    } elseif {![$master isSequential] && [dict exists $::functions $cell $pin]} {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          set input [$iterm getNet]
          set in([[$iterm getMTerm] getName]) [expr {$input eq "NULL" ? 0 : [net_value $input]}]
        }
      }
      set value [expr "([dict get $::functions $cell $pin]) & \$::mask"]
    }
  }
  if {$value eq ""} {
    set value [weighted_word [expr {[dict exists $::weights $name] ? [dict get $::weights $name] : "even"}]]
  }
  dict set ::values $name $value
  return $value
}
set started [clock milliseconds]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    net_value $net
  }
}
puts "eco: [dict size $values] nets simulated on $width patterns in [expr {([clock milliseconds] - $started) / 1000}] s"

# Functions of the patch inputs over ports and registers
proc P {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 973 "eco: no port $name"
  }
  return [net_value [$bterm getNet]]
}
proc R {register} {
  return [expr {~[net_value [pin_net [find_register $register] QN]] & $::mask}]
}
proc word {address} {
  set hit $::mask
  for {set bit 2} {$bit < 16} {incr bit} {
    set value [P "paddr\[$bit\]"]
    set hit [expr {$hit & ((($address >> ($bit - 2)) & 1) ? $value : ~$value)}]
  }
  return $hit
}
proc upper_zero {} {
  set zero $::mask
  for {set bit 6} {$bit < 16} {incr bit} {
    set zero [expr {$zero & ~[P "paddr\[$bit\]"]}]
  }
  return $zero
}
proc apb_reset {} {
  return [expr {([P scan_mode] & ~[P presetn]) | (~[P scan_mode] & ~[R {u_reset_apb.stage[1]}])}]
}
proc commit {} {
  return [expr {[P psel] & [P penable] & [R u_apb_regs.pready] & [P pwrite] & ~[R u_apb_regs.pslverr]}]
}
proc status_idle {} {
  return [expr {~[R u_apb_regs.control_enable] & ~[R u_apb_regs.enable_request] \
    & ~[R {u_apb_regs.u_sync_core_status.q[1]}] & [R {u_apb_regs.u_sync_core_status.q[0]}]}]
}

# IRQ_STATUS is word 7, IRQ_ENABLE word 8 and ID word 0
set tap_functions [dict create \
  apb_reset {apb_reset} \
  apb_reset_n {expr {~[apb_reset]}} \
  status_idle {status_idle} \
  status_idle_n {expr {~[status_idle]}} \
  start_n {expr {~([P psel] & ~[R u_apb_regs.in_transfer])}} \
  pwrite {P pwrite} \
  hit_id_n {expr {~[word 0]}} \
  hit_irq_status_n {expr {~[word 7]}} \
  word_low_n {expr {[P {paddr[2]}] | [P {paddr[3]}]}} \
  word_high_n {expr {[P {paddr[4]}] | ~[P {paddr[5]}] | ~[upper_zero]}} \
  irq_clear_byte1 {expr {[commit] & [word 7] & [P {pstrb[1]}]}} \
  irq_enable_load_n {expr {~([commit] & [word 8] & [P {pstrb[1]}])}} \
  pwdata10 {P {pwdata[10]}}]

# Registers whose D nets the patch takes over
set replaced [dict create \
  irq [find_register u_apb_regs.irq] \
  prdata8 [find_register {u_apb_regs.prdata[8]}] \
  prdata10 [find_register {u_apb_regs.prdata[10]}]]

# Find every net with each tap's function
# Clock nets and nets with shapes on the held layers are left out.
set candidates [dict create]
dict for {input script} $tap_functions {
  set target [expr {[eval $script] & $mask}]
  set ones 0
  for {set bit 0} {$bit < $width} {incr bit} {
    incr ones [expr {($target >> $bit) & 1}]
  }
  if {$ones < 4 || $ones > $width - 4} {
    utl::error FLW 974 "eco: the patterns set $input to 1 in $ones of $width cases, too few to tell nets apart"
  }
  set found {}
  dict for {name value} $values {
    if {$value == $target} {
      set net [$block findNet $name]
      if {[$net getSigType] eq "SIGNAL" && ![dict exists $held_before $name]} {
        lappend found $net
      }
    }
  }
  if {![llength $found]} {
    utl::error FLW 975 "eco: no net of the layout has the function of $input"
  }

  # Read a port behind its input buffer, where there is one
  set inner [lsearch -all -inline -not -regexp [lmap net $found {list $net [llength [$net getBTerms]]}] { [1-9]}]
  if {[llength $inner]} {
    set found [lmap entry $inner {lindex $entry 0}]
  }
  dict set candidates $input $found
  puts "eco: $input has [llength $found] nets of its function: [join [lmap net $found {$net getName}] { }]"
}

# Read the synthesized patch
set patch [json::json2dict [read [open $::env(ECO_PATCH_JSON)]]]
set module [dict get $patch modules eco2_patch]
set bit_roles [dict create]
dict for {name port} [dict get $module ports] {
  set bit [lindex [dict get $port bits] 0]
  if {$name eq "pclk"} {
    dict set bit_roles $bit [list clock]
  } elseif {[dict exists $tap_functions $name]} {
    dict set bit_roles $bit [list tap $name]
  } elseif {[regexp {^(.*)_next$} $name -> register]} {
    dict set bit_roles $bit [list old $register]
  } elseif {[regexp {^(.*)_patched$} $name -> register]} {
    dict set bit_roles $bit [list new $register]
  } else {
    utl::error FLW 976 "eco: patch port $name has no role"
  }
}
set cells [dict create]
dict for {name cell} [dict get $module cells] {
  set cell_name [string trimleft $name \\]
  set type [dict get $cell type]
  if {[string match DFFHQN* $type]} {
    set type SDFHx1_ASAP7_75t_L
  }
  dict set cells $cell_name type $type
  dict set cells $cell_name pins [dict get $cell connections]
  foreach bits [dict values [dict get $cell connections]] {
    if {[lindex $bits 0] in {0 1 x z}} {
      utl::error FLW 977 "eco: patch cell $cell_name has a constant input"
    }
  }
}
puts "eco: the patch has [dict size $cells] cells"

# Find the spare cells: the loads of a TIELO cell whose outputs are all open
set spares [dict create]
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} {
    continue
  }
  set tie_net [pin_net $inst L]
  set members {}
  foreach iterm [$tie_net getITerms] {
    set member [$iterm getInst]
    if {$member eq $inst || [lsearch -exact $members $member] >= 0} {
      continue
    }
    set open 1
    foreach other [$member getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set open 0
      }
    }
    if {$open} {
      lappend members $member
    }
  }
  if {[llength $members]} {
    dict set clusters [$tie_net getName] [list $inst $members]
    foreach member $members {
      dict set spares [$member getName] [list $member [$tie_net getName]]
    }
  }
}
puts "eco: [dict size $spares] spare cells in [dict size $clusters] clusters"

# Locate a patch cell's connections
# A tap counts at its pin nearest the cell, a new or old D net at its
# register, and a patch net at the other cells' places.
set tap_points [dict create]
dict for {input nets} $candidates {
  foreach net $nets {
    foreach iterm [$net getITerms] {
      dict lappend tap_points $input [list $net [iterm_point $iterm]]
    }
  }
}
proc tap_net {input point {full {}}} {
  set best ""
  set best_distance -1
  foreach entry [dict get $::tap_points $input] {
    lassign $entry net pin_point
    if {[lsearch -exact $full $net] >= 0} {
      continue
    }
    set reach [distance $point $pin_point]
    if {$best_distance < 0 || $reach < $best_distance} {
      set best $net
      set best_distance $reach
    }
  }
  return [list $best $best_distance]
}
proc nearest_pin {net point} {
  set best ""
  set best_distance -1
  foreach iterm [$net getITerms] {
    set reach [distance $point [iterm_point $iterm]]
    if {$best_distance < 0 || $reach < $best_distance} {
      set best $iterm
      set best_distance $reach
    }
  }
  return $best
}
proc connection_points {cell_name point} {
  set points {}
  dict for {pin bits} [dict get $::cells $cell_name pins] {
    set bit [lindex $bits 0]
    if {[dict exists $::bit_roles $bit]} {
      lassign [dict get $::bit_roles $bit] role name
      switch $role {
        tap {
          lassign [tap_net $name $point] net
          lappend points [iterm_point [nearest_pin $net $point]]
        }
        old -
        new {
          lappend points [inst_centre [dict get $::replaced $name]]
        }
      }
      continue
    }
    dict for {other cell} $::cells {
      if {$other ne $cell_name && [lsearch -exact [concat {*}[dict values [dict get $cell pins]]] $bit] >= 0} {
        if {[dict exists $::places $other]} {
          lappend points [dict get $::places $other]
        }
      }
    }
  }
  return $points
}
proc mean_point {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Find the pclk leaf nets: the clock tree below the port, down to the nets
# that reach register clock pins
set leaf_nets {}
set clock_nets [list [[$block findBTerm pclk] getNet]]
set seen [dict create]
while {[llength $clock_nets]} {
  set net [lindex $clock_nets 0]
  set clock_nets [lrange $clock_nets 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set leaf 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$inst getMaster] isSequential]} {
      set leaf 1
    } elseif {[regexp {^(BUF|CLKBUF|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend clock_nets [$out getNet]
        }
      }
    }
  }
  if {$leaf} {
    lappend leaf_nets $net
  }
}
puts "eco: [llength $leaf_nets] pclk leaf nets"

# The register clock pins on the leaves, where a spare flip-flop can join
set clock_points {}
foreach net $leaf_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend clock_points [iterm_point $iterm]
    }
  }
}

# Estimate each patch cell's place from its connections, over a few passes
set registers_centre [mean_point [lmap inst [dict values $replaced] {inst_centre $inst}]]
set places [dict create]
set assigned [dict create]
proc estimate_places {} {
  foreach pass {1 2 3 4 5 6 7 8} {
    dict for {cell_name cell} $::cells {
      if {[dict exists $::assigned $cell_name]} {
        continue
      }
      set point [expr {[dict exists $::places $cell_name] ? [dict get $::places $cell_name] : $::registers_centre}]
      set points [connection_points $cell_name $point]
      if {[llength $points]} {
        dict set ::places $cell_name [mean_point $points]
      }
    }
  }
}
estimate_places

# Take for each cell a spare of its kind from the nearest cluster that still
# has one
# The cell that would lose most by waiting goes first: the one whose nearest
# free spare is farthest ahead of the nearest in any other cluster.
set free [dict create]
dict for {name spare} $spares {
  lassign $spare inst cluster
  dict lappend free [[$inst getMaster] getName] $inst
}
proc nearest_free {type point {skip ""}} {
  set nearest ""
  foreach inst [dict get $::free $type] {
    if {$skip ne "" && [lindex [dict get $::spares [$inst getName]] 1] eq $skip} {
      continue
    }
    set reach [distance $point [inst_centre $inst]]
    if {$nearest eq "" || $reach < [lindex $nearest 1]} {
      set nearest [list $inst $reach]
    }
  }
  return $nearest
}
while {[dict size $assigned] < [dict size $cells]} {
  set best ""
  dict for {cell_name cell} $cells {
    if {[dict exists $assigned $cell_name]} {
      continue
    }
    set type [dict get $cell type]
    if {![dict exists $free $type] || ![llength [dict get $free $type]]} {
      utl::error FLW 978 "eco: no spare $type left for $cell_name"
    }
    set point [dict get $places $cell_name]
    set nearest [nearest_free $type $point]
    set second [nearest_free $type $point [lindex [dict get $spares [[lindex $nearest 0] getName]] 1]]
    set regret [expr {$second eq "" ? 1e12 : [lindex $second 1] - [lindex $nearest 1]}]
    if {$best eq "" || $regret > [lindex $best 3]} {
      set best [list $cell_name {*}$nearest $regret]
    }
  }
  lassign $best cell_name inst
  dict set assigned $cell_name $inst
  dict set places $cell_name [inst_centre $inst]
  set type [dict get $cells $cell_name type]
  dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $inst]
  estimate_places
}

# Estimate the patch's wiring: the half perimeter of each patch net, the
# branch from each tap reader to the tap's nearest pin and from each flip-flop
# to the nearest register clock pin
# Length past ECO_NET_REACH costs ECO_NET_PENALTY times more, and past
# ECO_NET_LIMIT a thousand times: a net that long, driven by an x1 spare or
# added to a tapped net's driver, misses the slew limit at the slow corner.
set net_reach [expr {$::env(ECO_NET_REACH) * $units}]
set net_limit [expr {$::env(ECO_NET_LIMIT) * $units}]
proc wiring_cost {length} {
  return [expr {$length + $::env(ECO_NET_PENALTY) * max(0, $length - $::net_reach) + 1000 * max(0, $length - $::net_limit)}]
}
proc patch_wiring {} {
  set nets [dict create]
  dict for {cell_name cell} $::cells {
    dict for {pin bits} [dict get $cell pins] {
      dict lappend nets [lindex $bits 0] [dict get $::places $cell_name]
    }
  }
  set total 0
  dict for {bit points} $nets {
    if {[dict exists $::bit_roles $bit]} {
      lassign [dict get $::bit_roles $bit] role name
      switch $role {
        clock {
          foreach point $points {
            set reach -1
            foreach clock_point $::clock_points {
              set length [distance $point $clock_point]
              if {$reach < 0 || $length < $reach} {
                set reach $length
              }
            }
            set total [expr {$total + [wiring_cost $reach]}]
          }
          continue
        }
        tap {
          foreach point $points {
            set total [expr {$total + [wiring_cost [lindex [tap_net $name $point] 1]]}]
          }
          continue
        }
        default {
          lappend points [inst_centre [dict get $::replaced $name]]
        }
      }
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set total [expr {$total + [wiring_cost [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]}]
  }
  return $total
}

# Exchange spares of a kind between cells, or move a cell to a free spare,
# while that shortens the estimated wiring
# A cell that gives up its spare takes the moving cell's old one or any free
# spare of its kind within reach, so that a kind's last spares near the patch
# can pass to the cells that need them most.
set greedy_wiring [patch_wiring]
set wiring $greedy_wiring
set moves 0
set search_reach [expr {150 * $units}]
for {set round 0} {$round < 10} {incr round} {
  set improved 0
  foreach cell_name [dict keys $assigned] {
    set type [dict get $cells $cell_name type]
    set current [dict get $assigned $cell_name]
    set holders [dict create]
    dict for {other other_inst} $assigned {
      if {$other ne $cell_name && [dict get $cells $other type] eq $type} {
        dict set holders $other_inst $other
      }
    }
    foreach option [concat [dict get $free $type] [dict keys $holders]] {
      if {[distance [inst_centre $option] [inst_centre $current]] > $search_reach} {
        continue
      }
      set holder [expr {[dict exists $holders $option] ? [dict get $holders $option] : ""}]
      set destinations [list $current]
      if {$holder ne ""} {
        foreach spare [dict get $free $type] {
          if {[distance [inst_centre $spare] [inst_centre $option]] <= $search_reach} {
            lappend destinations $spare
          }
        }
      }
      dict set places $cell_name [inst_centre $option]
      set best_destination ""
      foreach destination $destinations {
        if {$holder ne ""} {
          dict set places $holder [inst_centre $destination]
        } elseif {$destination ne $current} {
          continue
        }
        set trial [patch_wiring]
        if {$trial < $wiring} {
          set wiring $trial
          set best_destination $destination
        }
      }
      if {$best_destination eq ""} {
        dict set places $cell_name [inst_centre $current]
        if {$holder ne ""} {
          dict set places $holder [inst_centre $option]
        }
        continue
      }
      set freed [lsearch -all -inline -not -exact [dict get $free $type] $option]
      dict set assigned $cell_name $option
      if {$holder ne ""} {
        dict set assigned $holder $best_destination
        dict set places $holder [inst_centre $best_destination]
        set freed [lsearch -all -inline -not -exact $freed $best_destination]
        dict set holders $best_destination $holder
        dict unset holders $option
      }
      if {$holder eq "" || $best_destination ne $current} {
        lappend freed $current
      }
      dict set free $type $freed
      dict set places $cell_name [inst_centre $option]
      set current $option
      set improved 1
      incr moves
    }
  }
  if {!$improved} {
    break
  }
}
puts "eco: estimated patch wiring cost [microns $wiring] um, from [microns $greedy_wiring] um after $moves exchanges of spares"

# Report each choice with its reason
dict for {cell_name inst} $assigned {
  set type [dict get $cells $cell_name type]
  set kind [regsub {_ASAP7_75t_[A-Z]+$} $type {}]
  set cluster [lindex [dict get $spares [$inst getName]] 1]
  set point [mean_point [connection_points $cell_name [dict get $places $cell_name]]]
  set reach [distance $point [inst_centre $inst]]
  set taken {}
  set spare_free {}
  dict for {other members} $clusters {
    if {$other eq $cluster || [distance $point [inst_centre [lindex $members 0]]] >= $reach} {
      continue
    }
    set left 0
    foreach member [lindex $members 1] {
      if {[$member getMaster] eq [$inst getMaster] && [lsearch -exact [dict get $free $type] $member] >= 0} {
        incr left
      }
    }
    lappend [expr {$left ? "spare_free" : "taken"}] $other
  }
  set reason ""
  if {[llength $taken]} {
    append reason "; the nearer clusters on [join $taken {, }] have no $kind left"
  }
  if {[llength $spare_free]} {
    append reason "; [join $spare_free {, }] nearer still have one, but the exchanges found shorter wiring here"
  }
  puts [format "eco: %s (%s) takes %s in the cluster on %s, %s um from the place its connections give (%s, %s)%s" \
    $cell_name $kind [$inst getName] $cluster [microns $reach] [microns [lindex $point 0]] [microns [lindex $point 1]] $reason]
}

# List the spares taken, for the timing report and the record
set spare_list [open [file join [file dirname $output] eco2_spares.tsv] w]
puts $spare_list "patch_cell\tkind\tspare\tcluster\tx_um\ty_um"
dict for {cell_name inst} $assigned {
  lassign [$inst getLocation] x y
  puts $spare_list [join [list $cell_name [[$inst getMaster] getName] [$inst getName] \
    [lindex [dict get $spares [$inst getName]] 1] [microns $x] [microns $y]] "\t"]
}
close $spare_list

# Each reader takes the nearest net of its tap's function that has fewer
# than ECO_TAP_PINS new pins, so that no driver takes every new load
set tap_loads [dict create]
proc reader_tap {input inst} {
  set full {}
  foreach net [dict get $::candidates $input] {
    if {[dict exists $::tap_loads [$net getName]] && [dict get $::tap_loads [$net getName]] >= $::env(ECO_TAP_PINS)} {
      lappend full $net
    }
  }
  if {[llength $full] == [llength [dict get $::candidates $input]]} {
    set full {}
  }
  lassign [tap_net $input [inst_centre $inst] $full] net reach
  dict incr ::tap_loads [$net getName]
  puts "eco: [$inst getName] reads $input from [$net getName], [microns $reach] um from its nearest pin"
  return $net
}


proc wire_length {net} {
  set length 0
  foreach shape [wire_shapes $net] {
    lassign $shape layer x1 y1 x2 y2
    if {[string match M* $layer]} {
      incr length [expr {max($x2 - $x1, $y2 - $y1)}]
    }
  }
  return $length
}
proc compare_keys {a b} {
  foreach x $a y $b {
    if {$x < $y} {
      return -1
    } elseif {$x > $y} {
      return 1
    }
  }
  return 0
}

# Connect each used spare
# Spares are dont_touch, as are their tie nets; the flags are lifted for the
# change and set again.
set new_nets [dict create]
set touched [dict create]
proc patch_net {bit} {
  if {![dict exists $::new_nets $bit]} {
    set name eco2_net_$bit
    if {[dict exists $::bit_roles $bit]} {
      set name eco2_[lindex [dict get $::bit_roles $bit] 1]_d
    }
    dict set ::new_nets $bit [odb::dbNet_create $::block $name]
  }
  return [dict get $::new_nets $bit]
}
proc touch {net kind} {
  if {![dict exists $::touched [$net getName]]} {
    dict set ::touched [$net getName] [list $net $kind]
  }
}
set gained [dict create]
dict for {cell_name inst} $assigned {
  set tie_net [$block findNet [lindex [dict get $spares [$inst getName]] 1]]
  set inst_touch [$inst isDoNotTouch]
  set tie_touch [$tie_net isDoNotTouch]
  $inst setDoNotTouch 0
  $tie_net setDoNotTouch 0
  touch $tie_net reroute
  dict for {pin bits} [dict get $cells $cell_name pins] {
    set bit [lindex $bits 0]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 979 "eco: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    set role [expr {[dict exists $bit_roles $bit] ? [dict get $bit_roles $bit] : "patch"}]
    switch [lindex $role 0] {
      clock {
        # Take the leaf with the least wire among those within reach, and the
        # nearest leaf where none is; the leaves without held wiring first
        # A leaf's slew grows with its wire more than with its sinks.
        set point [inst_centre $inst]
        set best ""
        foreach net $leaf_nets {
          set reach [distance $point [iterm_point [nearest_pin $net $point]]]
          set key [list [dict exists $held_before [$net getName]] [expr {$reach > $net_reach}] \
            [expr {$reach > $net_reach ? $reach : [wire_length $net] + $reach}] $reach]
          if {$best eq "" || [compare_keys $key [lindex $best 1]] < 0} {
            set best [list $net $key]
          }
        }
        lassign $best net key
        if {[lindex $key 0]} {
          puts "eco: warning, the pclk leaf net [$net getName] taken by [$inst getName] has wiring on the held layers"
        }
        puts "eco: [$inst getName]/CLK joins [$net getName], [microns [lindex $key 3]] um from its nearest clock pin, with [microns [wire_length $net]] um of wire and [expr {[llength [$net getITerms]] - 1}] sinks"
        $iterm connect $net
        dict lappend gained [$net getName] $iterm
        touch $net branch
      }
      tap {
        set net [reader_tap [lindex $role 1] $inst]
        $iterm connect $net
        dict lappend gained [$net getName] $iterm
        touch $net branch
      }
      old {
        set register [dict get $replaced [lindex $role 1]]
        set net [pin_net $register D]
        $iterm connect $net
        touch $net reroute
      }
      new {
        set net [patch_net $bit]
        $iterm connect $net
        touch $net reroute
      }
      default {
        set net [patch_net $bit]
        $iterm connect $net
        touch $net reroute
      }
    }
  }
  $inst setDoNotTouch $inst_touch
  $tie_net setDoNotTouch $tie_touch
}

# Move each register's D pin onto the patch output
dict for {bit role} $bit_roles {
  if {[lindex $role 0] eq "new"} {
    set register [dict get $replaced [lindex $role 1]]
    set old_net [pin_net $register D]
    [$register findITerm D] disconnect
    [$register findITerm D] connect [patch_net $bit]
    puts "eco: [$register getName]/D moves from [$old_net getName] to [[patch_net $bit] getName]"
  }
}

# Nets rerouted whole must have no held wiring, since they route below it
dict for {name entry} $touched {
  lassign $entry net kind
  if {$kind eq "reroute" && [dict exists $held_before $name]} {
    utl::error FLW 980 "eco: $name loses a pin and has wiring on the held layers"
  }
}

# Group each gaining net's new pins by the old pin nearest them
# The scratch session routes each group from that pin, as a branch. Old pins
# in excluded are passed over.
proc make_branches {excluded} {
  set branches {}
  dict for {name new_pins} $::gained {
    set net [$::block findNet $name]
    set groups [dict create]
    foreach iterm $new_pins {
      set point [iterm_point $iterm]
      set best ""
      foreach old [$net getITerms] {
        set key "[[$old getInst] getName] [[$old getMTerm] getName]"
        if {[lsearch -exact $new_pins $old] >= 0 || [lsearch -exact $excluded $key] >= 0} {
          continue
        }
        set reach [distance $point [iterm_point $old]]
        if {$best eq "" || $reach < [lindex $best 1]} {
          set best [list $key $reach]
        }
      }
      if {$best eq ""} {
        utl::error FLW 986 "eco: $name has no old pin left to branch from"
      }
      dict lappend groups [lindex $best 0] $iterm
    }
    dict for {anchor members} $groups {
      lappend branches [list $name $anchor [lmap iterm $members {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    }
  }
  return $branches
}

# Write the changed design for the scratch session
set def_file $work/eco2_patched.def
write_def $def_file
set reroute {}
dict for {name entry} $touched {
  if {[lindex $entry 1] eq "reroute"} {
    lappend reroute $name
  }
}

# Record the layers of the touched nets
set layers_before [dict create]
dict for {name entry} $touched {
  set layers [lsort -unique [lmap shape [wire_shapes [lindex $entry 0]] {lindex $shape 0}]]
  dict set layers_before $name [expr {[llength $layers] ? [join $layers ,] : "-"}]
}

# Route in a scratch session from the DEF with every other net held
# A branch that the router cannot finish clean at its old pin starts from
# the next nearest one in another round; a net routed whole has no such
# choice.
set request_file $work/eco2_route_request.tcl
set routes_file $work/eco2_routes.tcl
set ::env(ECO_ROUTE_DEF) $def_file
set ::env(ECO_ROUTE_REQUEST) $request_file
set ::env(ECO_ROUTE_OUTPUT) $routes_file
set ::env(ECO_ROUTE_DRC) $work/eco2_route_drc.rpt
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]

# Rebuild a net's wiring from the scratch session's paths
proc encode_wire {net paths} {
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    set layer [$::tech findLayer [lindex $path 0]]
    $encoder newPath $layer [lindex $path 1]
    foreach item [lrange $path 2 end] {
      switch [lindex $item 0] {
        point {$encoder addPoint [lindex $item 1] [lindex $item 2]}
        point_ext {$encoder addPoint [lindex $item 1] [lindex $item 2] [lindex $item 3]}
        tech_via {$encoder addTechVia [$::tech findVia [lindex $item 1]]}
        via {
          set via [$::block findVia [lindex $item 1]]
          if {$via eq "NULL"} {
            utl::error FLW 982 "eco: the scratch session used via [lindex $item 1], which the database lacks"
          }
          $encoder addVia $via
        }
        rect {$encoder addRect {*}[lrange $item 1 4]}
      }
    }
  }
  $encoder end
  return $wire
}

# Keep a copy of the wiring of each net that gains a branch, so that a
# splice can be undone
set backups [dict create]
foreach name [dict keys $gained] {
  set net [$block findNet $name]
  set carrier [odb::dbNet_create $block eco2_backup_[dict size $backups]]
  set copy [odb::dbWire_create $carrier]
  $copy append [$net getWire]
  dict set backups $name $carrier
}

# Check the spliced wiring with the router's own rule check, over the new
# wiring and a margin, and list the violations that a touched net is part of
# and that the same check does not find in the same box of the start database
# Each check runs in a session of its own on a written copy, since the router
# keeps the design that it read first.
# The scratch session holds every other net as special wiring, against which
# the router keeps its spacing rules but not all of the corner and end of
# line rules; a violation found here comes back to the scratch session as a
# keep-out on its layer.
proc read_violations {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set violations {}
  foreach {match kind sources bx1 by1 bx2 by2 layer} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    set nets [lsort [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]]
    lappend violations [list $kind $layer $bx1 $by1 $bx2 $by2 $nets]
  }
  if {[llength $violations] != [regexp -all {violation type:} $text]} {
    utl::error FLW 989 "eco: [regexp -all {violation type:} $text] violations in $report, [llength $violations] of them read"
  }
  return $violations
}

proc check_splice {boxes check} {
  set margin [expr {2 * $::units}]
  set x1 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin}]
  set y1 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin}]
  set x2 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin}]
  set y2 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin}]
  set report $::work/eco2_check_$check.rpt
  set baseline $::work/eco2_check_${check}_baseline.rpt
  set spliced $::work/eco2_check_$check.odb
  file delete -force $report $baseline
  write_db $spliced
  set ::env(ECO_CHECK_BOX) [list $x1 $y1 $x2 $y2]
  foreach {odb file} [list $::start $baseline $spliced $report] {
    set ::env(ECO_CHECK_ODB) $odb
    set ::env(ECO_CHECK_REPORT) $file
    if {[catch {exec $::openroad -exit -no_init -threads $::env(NUM_CORES) \
        [file join $::script_dir eco2_rule_check.tcl] >& [file rootname $file].log} message]} {
      utl::error FLW 991 "eco: the rule check of $odb failed: $message"
    }
    if {![file exists $file]} {
      utl::error FLW 988 "eco: the rule check wrote no report $file"
    }
  }
  file delete -force $spliced
  set known [dict create]
  foreach violation [read_violations $baseline] {
    dict set known $violation 1
  }
  set found {}
  set count 0
  set old 0
  foreach violation [read_violations $report] {
    lassign $violation kind layer bx1 by1 bx2 by2 nets
    incr count
    if {[dict exists $known $violation]} {
      incr old
      continue
    }
    # A copy of a net's wiring lies on the net itself: its marks are not
    # violations
    if {[lsearch -glob $nets eco2_backup_*] >= 0} {
      continue
    }
    set ours 0
    foreach name $nets {
      if {[dict exists $::touched $name]} {
        set ours 1
      }
    }
    if {$ours} {
      lappend found $violation
    }
  }
  puts "eco: check $check, the router's rule check over ([microns $x1], [microns $y1]) to ([microns $x2], [microns $y2]) um: $count violations, $old of them also in the start database, [llength $found] new on touched nets"
  return $found
}

# Splice a scratch session's wiring into the database
# Rerouted nets get their new wiring; branches are appended to the wiring of
# the net that gains them, from its copy. Returns the boxes of the new wiring.
proc splice_routes {routes_path branches} {
  source $routes_path
  set new_boxes {}
  foreach name $::reroute {
    set net [$::block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[dict exists $routes $name] && [llength [dict get $routes $name]]} {
      encode_wire $net [dict get $routes $name]
      foreach shape [wire_shapes $net] {
        lappend new_boxes [lrange $shape 1 4]
      }
    }
  }
  dict for {name carrier} $::backups {
    set net [$::block findNet $name]
    odb::dbWire_destroy [$net getWire]
    set wire [odb::dbWire_create $net]
    $wire append [$carrier getWire]
  }
  set index 0
  foreach branch $branches {
    set net [$::block findNet [lindex $branch 0]]
    if {[$net getWire] eq "NULL"} {
      utl::error FLW 984 "eco: [$net getName] gains a branch but has no wiring"
    }
    set carrier [odb::dbNet_create $::block eco2_branch_carrier]
    set branch_wire [encode_wire $carrier [dict get $routes eco2_branch_$index]]
    foreach shape [wire_shapes $carrier] {
      lappend new_boxes [lrange $shape 1 4]
    }
    [$net getWire] append $branch_wire
    odb::dbNet_destroy $carrier
    incr index
  }
  return $new_boxes
}

# Whether two boxes in um come within a distance of each other
proc boxes_near {a b distance} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 + $distance && $bx1 <= $ax2 + $distance && $ay1 <= $by2 + $distance && $by1 <= $ay2 + $distance}]
}

# Route, splice and check, with a keep-out (in um) at each violation of
# every earlier check, for at most ECO_CHECK_ROUNDS rounds
# A keep-out that the scratch router cannot route around (it covers a pin's
# access, and the router reports violations within 0.5 um of it) is dropped
# for good. If violations on touched nets are left after the last round, the
# splice with the fewest stays, and they are listed in eco2_rule_misses.rpt
# for sign-off's routing and DRC checks to judge.
set keepouts {}
set dropped [dict create]
set keepout_margin $::env(ECO_KEEPOUT)
set excluded {}
set splices {}
for {set check 1} {1} {incr check} {
  for {set round 1} {1} {incr round} {
    set branches [make_branches $excluded]
    set handle [open $request_file w]
    puts $handle [list set reroute $reroute]
    puts $handle [list set branches $branches]
    puts $handle [list set keepouts $keepouts]
    close $handle
    foreach branch $branches {
      lassign $branch name anchor members
      puts "eco: $name gains [join [lmap pin $members {join $pin /}] {, }] as a branch from [join $anchor /]"
    }
    puts "eco: round $round, [llength $reroute] nets to route whole and [llength $branches] branches, [llength $keepouts] keep-outs, in $request_file"
    set scratch_log $work/eco2_route_${check}_$round.log
    file delete -force $routes_file $routes_file.violations
    puts "eco: routing in a scratch session, log in $scratch_log"
    if {![catch {exec $openroad -exit -no_init -threads $::env(NUM_CORES) \
        [file join $script_dir eco2_route.tcl] >& $scratch_log} message]} {
      break
    }
    if {$round >= 6 || ![file exists $routes_file.violations]} {
      puts [exec tail -20 $scratch_log]
      utl::error FLW 981 "eco: the scratch routing failed: $message"
    }
    set handle [open $routes_file.violations]
    set offenders [read $handle]
    close $handle
    set retry 0
    foreach name $offenders {
      if {[regexp {^eco2_branch_(\d+)$} $name -> index]} {
        set anchor [lindex $branches $index 1]
        lappend excluded $anchor
        puts "eco: [lindex $branches $index 0] leaves its old pin [join $anchor /], where its branch kept violations"
        set retry 1
      }
    }
    set failures [lmap violation [read_violations $::env(ECO_ROUTE_DRC)] {lrange $violation 2 5}]
    set kept {}
    foreach keepout $keepouts {
      set near 0
      foreach failure $failures {
        if {[boxes_near [lrange $keepout 1 4] $failure 0.5]} {
          set near 1
        }
      }
      if {$near} {
        dict set dropped $keepout 1
        puts "eco: the keep-out on [lindex $keepout 0] at ([join [lrange $keepout 1 2] {, }]) to ([join [lrange $keepout 3 4] {, }]) um is dropped, the router left violations next to it"
        set retry 1
      } else {
        lappend kept $keepout
      }
    }
    set keepouts $kept
    if {!$retry} {
      utl::error FLW 987 "eco: violations on nets routed whole, [join $offenders {, }], in $::env(ECO_ROUTE_DRC)"
    }
  }
  foreach line [split [exec grep "^eco route:" $scratch_log] "\n"] {
    puts $line
  }
  file copy -force $routes_file $routes_file.$check

  set found [check_splice [splice_routes $routes_file $branches] $check]
  lappend splices [list [llength $found] $check $branches $found]
  if {![llength $found]} {
    break
  }
  set added 0
  foreach violation $found {
    lassign $violation kind layer bx1 by1 bx2 by2 nets
    puts "eco: check $check, $kind on $layer at ($bx1, $by1) to ($bx2, $by2) um between [join $nets { and }]"
    set keepout [list $layer [format %.4f [expr {$bx1 - $keepout_margin}]] [format %.4f [expr {$by1 - $keepout_margin}]] \
      [format %.4f [expr {$bx2 + $keepout_margin}]] [format %.4f [expr {$by2 + $keepout_margin}]]]
    if {![dict exists $dropped $keepout] && $keepout ni $keepouts} {
      lappend keepouts $keepout
      incr added
    }
  }
  if {$check >= $::env(ECO_CHECK_ROUNDS) || !$added} {
    lassign [lindex [lsort -integer -index 0 $splices] 0] count best best_branches best_found
    if {$best != $check} {
      splice_routes $routes_file.$best $best_branches
    }
    set handle [open $work/eco2_rule_misses.rpt w]
    foreach violation $best_found {
      lassign $violation kind layer bx1 by1 bx2 by2 nets
      puts $handle "$kind on $layer at ($bx1, $by1) to ($bx2, $by2) um between [join $nets { and }]"
    }
    close $handle
    puts "eco: warning, $count violations on touched nets left after $check checks; the splice of check $best stays, its violations in $work/eco2_rule_misses.rpt"
    break
  }
  puts "eco: check $check, routing again with [llength $keepouts] keep-outs"
}
dict for {name carrier} $backups {
  odb::dbNet_destroy $carrier
}
if {![llength [lindex [lsort -integer -index 0 $splices] 0 3]]} {
  file delete -force $work/eco2_rule_misses.rpt
  puts "eco: the router's rule check found no new violation on touched nets"
}

# Check that the held layers kept every shape
set changed_nets {}
set held_after_count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set held [held_shapes $net]
  incr held_after_count [llength $held]
  set before [expr {[dict exists $held_before [$net getName]] ? [dict get $held_before [$net getName]] : {}}]
  if {$held ne $before} {
    lappend changed_nets [$net getName]
  }
}
if {[llength $changed_nets]} {
  utl::error FLW 983 "eco: held layers changed on [llength $changed_nets] nets: [lrange $changed_nets 0 9]"
}
puts "eco: held layers unchanged, $held_after_count shapes on [join $held_layers {, }] as before"

# Report the layers of each touched net before and after
set layer_report [open [file join [file dirname $output] eco2_nets.tsv] w]
puts $layer_report "net\tchange\tlayers_before\tlayers_after"
dict for {name entry} $touched {
  lassign $entry net kind
  set layers [lsort -unique [lmap shape [wire_shapes $net] {lindex $shape 0}]]
  puts $layer_report "$name\t$kind\t[dict get $layers_before $name]\t[join $layers ,]"
}
close $layer_report
set branched [llength [lsort -unique [lmap branch $branches {lindex $branch 0}]]]
puts "eco: [llength $reroute] nets routed whole and $branched nets with new branches, listed in [file join [file dirname $output] eco2_nets.tsv]"

write_db $output
puts "eco: wrote $output"
