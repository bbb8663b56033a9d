# Scan link hold ECO after routing

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source [file join [file dirname [file normalize [info script]]] gate_liberty.tcl]

# Read both corners, the clock gates passing the clock in shift as at sign-off
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_gate_liberty $library $::env(HOLD_ECO_WORK)/liberty -corner $corner
  }
}
read_db $::env(HOLD_ECO_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set_thread_count $::env(NUM_CORES)
source $::env(PLATFORM_DIR)/setRC.tcl

# Time shift on the layout that the flow's last hold session extracted
# The threshold-voltage swaps after that extraction changed no wire, so its
# parasitics still hold.
set ::clock_tree_built 1
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HOLD_ECO_SPEF)
}
read_sdc $::env(HOLD_ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HOLD_ECO_SPEF)
}

# Find the scan inputs below the margin
# A buffer in front of an SI pin delays no func path, so these links get one
# each where the swaps of the routed hold sessions could not help.
set margin $::env(HOLD_ECO_MARGIN)
set links {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm SI]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set slack [get_property [get_pins "[$inst getName]/SI"] slack_min]
  if {$slack ne "" && $slack < $margin} {
    lappend links [list $inst $slack]
    puts [format "hold eco: scan input of %s, hold slack %.2f ps" [$inst getName] $slack]
  }
}
puts "hold eco: [llength $links] scan inputs below $margin ps of hold slack"
if {![llength $links]} {
  exit
}

# Take up the routing as the flow left it, before any edit
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Put one buffer in front of each, at its flip-flop
set master [$db findMaster $::env(HOLD_ECO_BUFFER)]
set new_insts {}
set touched {}
set count 0
foreach link $links {
  set flop [lindex $link 0]
  set pin [$flop findITerm SI]
  set net [$pin getNet]
  set buffer [odb::dbInst_create $block $master hold_eco_$count]
  odb::dbStringProperty_create $buffer hold_buffer "scan link"
  set buffered [odb::dbNet_create $block hold_eco_net_$count]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $pin disconnect
  $pin connect $buffered
  $buffer setLocation {*}[$flop getLocation]
  $buffer setOrient R0
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
  lappend touched $net $buffered
  incr count
}

# Legalize the buffers with every other cell locked, in the filler cells' sites
remove_fillers
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
    dict set statuses [$inst getName] $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name inst} $statuses {
  $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
foreach buffer $new_insts {
  puts "hold eco: [$buffer getName] at [$buffer getLocation]"
}

# Route the touched nets again
# HOLD_ECO_ROUTE=0 stops here, to judge the choice and placement alone.
if {[info exists ::env(HOLD_ECO_ROUTE)] && !$::env(HOLD_ECO_ROUTE)} {
  puts "hold eco: $count buffers placed, not routed"
  exit
}
global_route -end_incremental
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set route_args [list -output_drc $::env(REPORTS_DIR)/hold_eco_route_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

# Write the database without extraction, which would drop the router's patches
if {![design_is_routed]} {
  utl::error FLW 991 "hold eco: the design has unrouted nets"
}
write_db $::env(HOLD_ECO_OUTPUT)
puts "hold eco: $count buffers, wrote $::env(HOLD_ECO_OUTPUT)"
