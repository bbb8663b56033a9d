# Hold slack of every scan chain link in shift mode at the fast corner
#
# Times LINK_HOLD_ODB in shift mode (constraints/shift.sdc) at the fast corner
# alone, with the clock gates read as sign-off reads them, and writes one row
# a link to LINK_HOLD_OUTPUT: the scan flip-flop, the hold buffers on its link
# and the hold slack at its SI pin in ps. The parasitics are the flow's
# placement estimate (LINK_HOLD_SPEF empty), as the shift hold repair after
# the clock tree sees them, or a SPEF such as sign-off's extraction.

set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $flow_dir/gate_liberty.tcl
source $flow_dir/hold_buffers.tcl

define_corners fast
foreach library $::env(FAST_LIB_FILES) {
  read_gate_liberty $library $::env(LINK_HOLD_WORK)/liberty
}
read_db $::env(LINK_HOLD_ODB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

# Take every scan input off its hold buffers, in memory, to time the bare links
# The first buffer's input leaves the driving net too, so that its pin no
# longer loads the previous register. Every link is found before any is
# changed.
if {[info exists ::env(LINK_HOLD_BARE)] && $::env(LINK_HOLD_BARE)} {
  set changes {}
  foreach link [scan_links $block] {
    lassign $link inst count
    if {$count == 0} {
      continue
    }
    set pin [$inst findITerm SI]
    set first [[net_driver [$pin getNet]] findITerm A]
    for {set step 1} {$step < $count} {incr step} {
      set first [[net_driver [$first getNet]] findITerm A]
    }
    lappend changes [list $pin $first [$first getNet]]
  }
  foreach change $changes {
    lassign $change pin first net
    if {[$first getNet] ne "NULL"} {
      $first disconnect
    }
    $pin disconnect
    $pin connect $net
  }
  puts "link hold: [llength $changes] scan inputs taken off their hold buffers"
}
set_wire_rc -clock -layers {M5 M6}

proc load_parasitics {} {
  if {$::env(LINK_HOLD_SPEF) ne ""} {
    read_spef $::env(LINK_HOLD_SPEF)
  } else {
    estimate_parasitics -placement
  }
}
set ::clock_tree_built 1
load_parasitics
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
load_parasitics

# Name what drives a link past its hold buffers: a register on the same clock
# leaf net, one on another leaf, or another cell (a scan input port's buffer)
proc link_source {inst driver} {
  if {$driver eq "" || ![string match SDF* [[$driver getMaster] getName]]} {
    return other
  }
  if {[[$driver findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
    return "same leaf"
  }
  return "other leaf"
}

set handle [open $::env(LINK_HOLD_OUTPUT) w]
puts $handle "flop\thold_buffers\tsource\tslack_ps"
set rows 0
set unknown 0
foreach link [scan_links $block] {
  lassign $link inst count driver
  set pin [get_pins [$inst getName]/SI]
  set slack [get_property $pin slack_min]
  if {$slack eq "" || abs($slack) > 1e20} {
    incr unknown
    continue
  }
  puts $handle [format "%s\t%d\t%s\t%.2f" [$inst getName] $count [link_source $inst $driver] $slack]
  incr rows
}
close $handle
puts "link hold: $rows links written to $::env(LINK_HOLD_OUTPUT), $unknown without a hold check"
if {$unknown} {
  utl::error FLW 985 "link hold: $unknown scan inputs have no hold check"
}
