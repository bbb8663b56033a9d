# ECO 2 timing of the patch's endpoints

source [file join $::env(ECO_FLOW_DIR) gate_liberty.tcl]

# Read both corners and the routed change with its extracted parasitics
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_gate_liberty $library $::env(ECO_PATHS_WORK)/liberty -corner $corner
  }
}
read_db $::env(ECO_PATHS_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_PATHS_SPEF)
}
read_sdc $::env(ECO_PATHS_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_PATHS_SPEF)
}
set mode $::env(ECO_PATHS_MODE)

# Collect the endpoints: the D pins of the spare flip-flops taken and of the
# registers whose D nets the patch drives
set endpoints {}
set handle [open $::env(ECO_PATHS_SPARES)]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] cell kind spare
  if {[string match SDFH* $kind]} {
    lappend endpoints $spare/D
  }
}
close $handle
foreach net {eco2_irq_d eco2_prdata8_d eco2_prdata10_d} {
  foreach iterm [[$block findNet $net] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend endpoints [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
}

# Report setup and hold at each corner, and stop on a hold miss
set missed 0
foreach endpoint $endpoints {
  set pin [get_pins $endpoint]
  set line [format "eco paths: %-6s %-45s" $mode $endpoint]
  foreach corner $::env(CORNERS) {
    set path [find_timing_paths -to $pin -path_delay min -scenes $corner]
    set hold [expr {[llength $path] ? [get_property [lindex $path 0] slack] : "none"}]
    set path [find_timing_paths -to $pin -path_delay max -scenes $corner]
    set setup [expr {[llength $path] ? [get_property [lindex $path 0] slack] : "none"}]
    append line " | $corner hold [expr {$hold eq "none" ? $hold : [format %.1f $hold]}]"
    append line " setup [expr {$setup eq "none" ? $setup : [format %.1f $setup]}] ps"
    if {$hold ne "none" && $hold < 0} {
      set missed 1
    }
  }
  puts $line
}
foreach corner $::env(CORNERS) {
  puts "eco paths: $mode worst hold path into the patch at the $corner corner"
  report_checks -to $endpoints -path_delay min -scenes $corner -format full_clock_expanded -digits 1
}
# Check the slew on every pin of the nets that the change routed
# The slow corner sets the worst slew; sign-off's limit is ECO_PATHS_SLEW.
set handle [open $::env(ECO_PATHS_NETS)]
gets $handle
set worst_slew 0
set worst_pin ""
set over 0
while {[gets $handle line] >= 0} {
  set net [$block findNet [lindex [split $line "\t"] 0]]
  foreach iterm [$net getITerms] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $::env(ECO_PATHS_SLEW)} {
      incr over
      puts [format "eco paths: %s slew %.1f ps on %s, over %s ps" $mode $slew [get_full_name $pin] $::env(ECO_PATHS_SLEW)]
    }
  }
}
close $handle
puts [format "eco paths: %s worst slew on the changed nets %.1f ps, on %s" $mode $worst_slew $worst_pin]
if {$over} {
  utl::error FLW 989 "eco paths: $over pins of the changed nets over the slew limit in $mode"
}
if {$missed} {
  utl::error FLW 988 "eco paths: a patch endpoint misses hold in $mode"
}
puts "eco paths: $mode hold met at every patch endpoint"
