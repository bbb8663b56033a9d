# ECO 1 patch insertion and routing

source $::env(SCRIPTS_DIR)/util.tcl
package require json

set start $::env(ECO_START)
set output $::env(ECO_OUTPUT)
puts "eco: patch [file tail $::env(ECO_PATCH_JSON)] into $start"
read_db $start
set block [ord::get_db_block]
set db [ord::get_db]
set_thread_count $::env(NUM_CORES)

# Take up the routing as the flow left it, before any edit
# ECO_ROUTE=0 stops after placement, to judge it on an unrouted database.
set route [expr {![info exists ::env(ECO_ROUTE)] || $::env(ECO_ROUTE)}]
source $::env(FASTROUTE_TCL)
if {$route} {
  global_route -start_incremental
}

# Index the instances by name once
# The database escapes the brackets of bus registers, so registers are
# looked up by their plain names.
set instances [dict create]
set plain_names [dict create]
foreach inst [$block getInsts] {
  dict set instances [$inst getName] $inst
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
    utl::error FLW 951 "eco: [llength $found] registers named $register, not one: [lmap inst $found {$inst getName}]"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 952 "eco: [$inst getName]/$pin has no net"
  }
  return $net
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Find the net behind a port's input buffer
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 954 "eco: no port $name"
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      return [pin_net [$iterm getInst] Y]
    }
  }
  return $net
}

# Find the registers that the patch reads and writes
set align u_link_deframer.u_word_align
set current_valid [find_register $align.current_valid]
set fc_error [find_register u_link_deframer.event_fc_error]
set in_transfer [find_register u_apb_regs.in_transfer]
set prdata8 [find_register {u_apb_regs.prdata[8]}]
set prdata9 [find_register {u_apb_regs.prdata[9]}]

# Map the patch's ports to the layout's nets
set port_nets [dict create]
dict set port_nets clk_rx [pin_net [find_register "$align.current_eof\[0\]"] CLK]
dict set port_nets scan_mode [port_net scan_mode]
dict set port_nets rst_rx_n [port_net rst_rx_n]
dict set port_nets rx_stage_n [pin_net [find_register {u_reset_rx.stage[1]}] QN]
dict set port_nets word_valid_n [pin_net $current_valid QN]
foreach kind {ordered sof eof} {
  for {set word 0} {$word < 4} {incr word} {
    dict set port_nets "word_${kind}_n\[$word\]" [pin_net [find_register "$align.current_${kind}\[$word\]"] QN]
  }
}
dict set port_nets fc_error_next [pin_net $fc_error D]
dict set port_nets presetn [port_net presetn]
dict set port_nets apb_stage_n [pin_net [find_register {u_reset_apb.stage[1]}] QN]
dict set port_nets psel [port_net psel]
dict set port_nets pwrite [port_net pwrite]
dict set port_nets in_transfer_n [pin_net $in_transfer QN]
for {set bit 0} {$bit < 14} {incr bit} {
  dict set port_nets "word_address\[$bit\]" [port_net "paddr\[[expr {$bit + 2}]\]"]
}
dict set port_nets prdata8_next [pin_net $prdata8 D]
dict set port_nets prdata9_next [pin_net $prdata9 D]
set outputs [dict create fc_error_patched $fc_error prdata8_patched $prdata8 prdata9_patched $prdata9]

# Read the synthesized patch
set patch [json::json2dict [read [open $::env(ECO_PATCH_JSON)]]]
set module [dict get $patch modules eco1_patch]
set bit_nets [dict create]
dict for {name port} [dict get $module ports] {
  set bits [dict get $port bits]
  set index 0
  foreach bit $bits {
    set key [expr {[llength $bits] > 1 ? "$name\[$index\]" : $name}]
    if {[dict exists $port_nets $key]} {
      dict set bit_nets $bit [dict get $port_nets $key]
    } elseif {[dict exists $outputs $key]} {
      set register [dict get $outputs $key]
      set net [odb::dbNet_create $block eco1_$key]
      [$register findITerm D] disconnect
      [$register findITerm D] connect $net
      dict set bit_nets $bit $net
    } else {
      utl::error FLW 955 "eco: patch port $key has no net in the layout"
    }
    incr index
  }
}
puts "eco: [dict size $port_nets] patch inputs and [dict size $outputs] outputs mapped"

# Name a new register as synthesis of the patched RTL names it
set synth_netlist [read [open $::env(ECO_SYNTH_NETLIST)]]
proc synthesized_register {register} {
  set key "\\$register\$"
  set found {}
  set start 0
  while {[set at [string first $key $::synth_netlist $start]] >= 0} {
    set end [string first " " $::synth_netlist $at]
    lappend found [string range $::synth_netlist [expr {$at + 1}] [expr {$end - 1}]]
    set start $end
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    utl::error FLW 962 "eco: the patched netlist has [llength $found] registers named $register, not one"
  }
  return [lindex $found 0]
}

# Create the patch cells
# Flip-flops get their register's name, and the scan twin that the flow
# swaps in after the floorplan.
set new_insts {}
set flops {}
set scan_enable_net ""
dict for {name cell} [dict get $module cells] {
  set type [dict get $cell type]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_} $type -> drive]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
    regsub {_reg$} $name {} register
    set inst_name [string map {[ \\[ ] \\]} [synthesized_register "$align.$register"]]
  } else {
    set master [$db findMaster $type]
    set inst_name "eco1_[string map {$ _ : _ . _ \\ _ / _} [string trimleft $name \\$]]"
  }
  if {$master eq "NULL"} {
    utl::error FLW 956 "eco: no master $type"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  lappend new_insts $inst
  dict for {pin bits} [dict get $cell connections] {
    set bit [lindex $bits 0]
    if {$bit in {0 1 x z}} {
      utl::error FLW 957 "eco: $inst_name/$pin is tied to a constant"
    }
    if {![dict exists $bit_nets $bit]} {
      dict set bit_nets $bit [odb::dbNet_create $block eco1_net_$bit]
    }
    [$inst findITerm $pin] connect [dict get $bit_nets $bit]
  }
  if {[string match SDFH* [$master getName]]} {
    lappend flops $inst
  }
}
puts "eco: created [llength $new_insts] cells, [llength $flops] of them flip-flops"

# Place each new cell at the mean of the placed cells on its nets
# Cells that see only other new cells follow them over a few passes. Clock,
# reset and other wide nets say nothing about where a cell belongs.
set eco_fanout_limit 16
set placed [dict create]
foreach inst $new_insts {
  dict set placed [$inst getName] ""
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $::eco_fanout_limit} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        if {[dict exists $placed [$peer getName]]} {
          set point [dict get $placed [$peer getName]]
          if {$point eq ""} {
            continue
          }
        } else {
          set point [inst_centre $peer]
        }
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
      }
    }
    if {[llength $xs]} {
      dict set placed [$inst getName] [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}
foreach inst $new_insts {
  set point [dict get $placed [$inst getName]]
  if {$point eq ""} {
    utl::error FLW 958 "eco: no place found for [$inst getName]"
  }
  $inst setLocation {*}$point
  $inst setOrient R0
  $inst setPlacementStatus PLACED
}

# Read the scan chains of the start database
proc read_chains {path} {
  set chains {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[string match "chain *" $line]} {
      lappend chains [list [lrange $line 0 5] {}]
    } else {
      lset chains end 1 [concat [lindex $chains end 1] [list [string trim $line]]]
    }
  }
  close $handle
  return $chains
}
set chains [read_chains $::env(ECO_CHAINS_IN)]

# Stitch the new flip-flops into the nearest link of a clk_rx chain
# Only links between two deframer flip-flops are taken, so no synchronizer
# stage is split from its partner.
set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
set xs {}
set ys {}
foreach flop $flops {
  lassign [inst_centre $flop] x y
  lappend xs $x
  lappend ys $y
}
set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
set best ""
set best_distance -1
set chain_index 0
foreach chain $chains {
  lassign $chain header members
  if {[lindex $header 4] eq "clk_rx"} {
    for {set position 0} {$position < [llength $members] - 1} {incr position} {
      set name [lindex $members $position]
      set next [lindex $members [expr {$position + 1}]]
      if {![string match u_link_deframer.* $name] || ![string match u_link_deframer.* $next]} {
        continue
      }
      lassign [inst_centre [dict get $instances $name]] x y
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best [list $chain_index $position]
        set best_distance $distance
      }
    }
  }
  incr chain_index
}
if {$best eq ""} {
  utl::error FLW 959 "eco: no clk_rx chain link between deframer flip-flops"
}
lassign $best chain_index position
lassign [lindex $chains $chain_index] header members
set after [dict get $instances [lindex $members $position]]
set before [dict get $instances [lindex $members [expr {$position + 1}]]]
set link [pin_net $before SI]
set scan_enable [pin_net $before SE]
[$before findITerm SI] disconnect
foreach flop $flops {
  [$flop findITerm SI] connect $link
  [$flop findITerm SE] connect $scan_enable
  set link [pin_net $flop QN]
}
[$before findITerm SI] connect $link
puts "eco: chain $chain_index takes [llength $flops] flip-flops between [$after getName] and [$before getName]"

# Write the chain list with the new flip-flops in it
set names {}
foreach flop $flops {
  lappend names [$flop getName]
}
set members [linsert $members [expr {$position + 1}] {*}$names]
set length [llength $members]
lset header 5 $length
lappend header [expr {$length % 2 ? "inverting" : "true"}]
lset chains $chain_index [list $header $members]
set chain_file [open $::env(ECO_CHAINS_OUT) w]
puts $chain_file "# Generated by eco/eco1_insert.tcl from the start database's chain list: chain, ports, clock, length and output polarity, then its flip-flops from scan_in"
set index 0
foreach chain $chains {
  lassign $chain header members
  if {[llength $header] == 6} {
    lappend header [expr {[llength $members] % 2 ? "inverting" : "true"}]
  }
  puts $chain_file [join $header " "]
  foreach name $members {
    puts $chain_file "  $name"
  }
  incr index
}
close $chain_file

# Buffer the new scan links for hold in shift mode
# Each new link gets buffers, one at a time, until the estimate at the new
# cells' places clears the flow's 20 ps margin (ECO_HOLD_MARGIN), which is
# more than the base's links get.
source $::env(ECO_FLOW_DIR)/gate_liberty.tcl
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_gate_liberty $library $::env(ECO_WORK)/liberty -corner $corner
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {M5 M6}
set ::clock_tree_built 1
read_sdc $::env(ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc hold_slack {inst} {
  set slack [get_property [get_pins "[$inst getName]/SI"] slack_min]
  return [expr {$slack eq "" ? 1e9 : $slack}]
}

set hold_master [$db findMaster $::env(ECO_HOLD_BUFFER)]
set hold_count 0
foreach flop [concat $flops [list $before]] {
  for {set round 0} {$round < 3 && [hold_slack $flop] < $::env(ECO_HOLD_MARGIN)} {incr round} {
    set pin [$flop findITerm SI]
    set net [$pin getNet]
    set buffer [odb::dbInst_create $block $hold_master eco1_hold_$hold_count]
    odb::dbStringProperty_create $buffer hold_buffer "scan link"
    set buffered [odb::dbNet_create $block eco1_hold_net_$hold_count]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    $pin disconnect
    $pin connect $buffered
    set point [inst_centre $flop]
    $buffer setLocation {*}$point
    $buffer setOrient R0
    $buffer setPlacementStatus PLACED
    dict set placed [$buffer getName] $point
    lappend new_insts $buffer
    incr hold_count
    estimate_parasitics -placement
  }
  puts [format "eco: scan input of %s, hold slack %.1f ps at the estimate" [$flop getName] [hold_slack $flop]]
}
puts "eco: $hold_count hold buffers on the new scan links"

# Pad the vid_ready paths to the video frame and line flags for hold in shift
# Route 14's ECO missed sign-off's shift hold at FF by 0.19 ps on vid_ready
# to u_video_out.vid_sol, where its base had +0.03 ps: the ECO's three new
# flip-flops move the mean clk_core arrival that the port's budget of 0 ns
# counts from. The base's flow puts one buffer in front of the four flag
# gate inputs (flow/port_flags.tcl), and the ECO then adds none; on a base
# without it the ECO adds it, as on route 15.
source $::env(ECO_FLOW_DIR)/port_flags.tcl
set flags_buffer [port_flags_buffer $block]
if {$flags_buffer ne ""} {
  puts "eco: the base has the hold buffer [$flags_buffer getName] on vid_ready in front of the four flag gate inputs, so the ECO adds none"
} else {
  set flag_pins [buffer_port_flags $block $hold_master eco1_hold_flags find_register]
  set buffer [$block findInst eco1_hold_flags]
  set box [$buffer getBBox]
  dict set placed [$buffer getName] [list [$box xMin] [$box yMin]]
  lappend new_insts $buffer
  estimate_parasitics -placement
  set after_slacks [lmap pin $flag_pins {format %.1f [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] slack_min]}]
  puts "eco: 1 hold buffer on vid_ready in front of [join [lmap pin $flag_pins {string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]}] {, }]; hold slack in shift at the estimate [join $after_slacks {, }] ps after"
}

# Record the filler cells, then free their sites for the new cells
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
puts "eco: removed [llength $fillers] filler cells for placement"

# Legalize the new cells with every start cell locked
set statuses [dict create]
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}
set moved 0
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  set target [dict get $placed [$inst getName]]
  set moved [expr {max($moved, abs($x - [lindex $target 0]) + abs($y - [lindex $target 1]))}]
}
puts [format "eco: new cells placed, at most %.2f um from their targets" [expr {$moved / double([$block getDbUnitsPerMicron])}]]

# Put back every filler that no new cell overlaps, then fill the rest of
# each removed filler's sites around the new cells
# The placer's own filler step would not see the fillers put back, so the
# gaps are filled here, widest filler first.
set boxes {}
foreach inst $new_insts {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fill_masters {}
foreach name $::env(FILL_CELLS) {
  set master [$db findMaster $name]
  if {$master ne "NULL"} {
    lappend fill_masters [list [$master getWidth] $master]
  }
}
set fill_masters [lsort -integer -decreasing -index 0 $fill_masters]
set restored 0
set refilled 0
foreach filler $fillers {
  lassign $filler name master_name location orient
  set master [$db findMaster $master_name]
  lassign $location x y
  set x2 [expr {$x + [$master getWidth]}]
  set y2 [expr {$y + [$master getHeight]}]
  set covers {}
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x < $bx2 && $x2 > $bx1 && $y < $by2 && $y2 > $by1} {
      lappend covers [list [expr {max($x, $bx1)}] [expr {min($x2, $bx2)}]]
    }
  }
  if {![llength $covers]} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
    continue
  }

  # Fill the free stretches of this filler's sites
  set start $x
  foreach cover [concat [lsort -integer -index 0 $covers] [list [list $x2 $x2]]] {
    lassign $cover cover_start cover_end
    while {$start < $cover_start} {
      foreach entry $fill_masters {
        lassign $entry width fill_master
        if {$width <= $cover_start - $start} {
          break
        }
      }
      set inst [odb::dbInst_create $block $fill_master ECO1_FILLER_$refilled]
      $inst setOrient $orient
      $inst setLocation $start $y
      $inst setPlacementStatus PLACED
      incr refilled
      set start [expr {$start + $width}]
    }
    set start [expr {max($start, $cover_end)}]
  }
}
puts "eco: [expr {[llength $fillers] - $restored}] filler cells gave way to the new cells, $refilled fill the sites left"

# Connect the supplies of the new cells
source $::env(ECO_FLOW_DIR)/global_connect.tcl

if {!$route} {
  write_db $output
  puts "eco: wrote $output without routing"
  exit
}

# Route the new and touched nets
# Their old wires go, so that the router joins the new pins; every other
# net keeps its wiring.
set touched [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach register [list $fc_error $prdata8 $prdata9 $before] {
  foreach pin {D SI} {
    dict set touched [[pin_net $register $pin] getName] [pin_net $register $pin]
  }
}
global_route -end_incremental
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route"

set route_args [list -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# An untouched net whose pin the router can no longer reach (DRT-1231) loses
# its wires too, and the route runs again. The error that the router raises
# holds only the message's code, so the pins are read from the router's
# printed output, which tee keeps. Route 13's ECO stopped this way on a scan
# input that the ECO does not touch (runs/release-1.2.rst). Should two such
# rounds not do, every wire goes and the router routes all nets again on the
# kept global routing guides.
proc unreachable_pin_nets {text} {
  global plain_names
  set nets [dict create]
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set slash [string last / $pin]
    set inst_name [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]
    set term [string range $pin [expr {$slash + 1}] end]
    if {$slash < 0 || ![dict exists $plain_names $inst_name]} {
      utl::error FLW 966 "eco: the router names pin $pin, which is no instance's"
    }
    set iterm [[dict get $plain_names $inst_name] findITerm $term]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 967 "eco: the router names pin $pin, which has no net"
    }
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  return $nets
}

set rounds 0
while {[catch {tee -variable route_output [concat detailed_route $route_args]} message]} {
  incr rounds
  if {![string match *DRT-1231* $message] || $rounds > 3} {
    utl::error FLW 960 "eco: detailed routing failed: $message"
  }
  if {$rounds == 3} {
    set count 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
    puts "eco: routing again without the wires of all $count nets, on the kept guides"
    continue
  }
  set nets [unreachable_pin_nets $route_output]
  if {![dict size $nets]} {
    utl::error FLW 968 "eco: detailed routing failed with $message and names no pin or net"
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: routing again without the wires of $name"
  }
}
if {$rounds} {
  puts "eco: detailed routing passed in round [expr {$rounds + 1}]"
}

# Write the database without extraction, which would drop the router's patches
if {![design_is_routed]} {
  utl::error FLW 961 "eco: the design has unrouted nets"
}
write_db $output
puts "eco: wrote $output"
