# Hold repair in one mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source [file join [file dirname [file normalize [info script]]] gate_liberty.tcl]
source [file join [file dirname [file normalize [info script]]] vt_swap.tcl]
source [file join [file dirname [file normalize [info script]]] hold_buffers.tcl]

# Read both corners, the clock gates passing the clock in shift as at sign-off
define_corners {*}$::env(CORNERS)
set fixed 0
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    incr fixed [read_gate_liberty $library $::env(MODE_WORK)/liberty -corner $corner]
  }
}
if {!$fixed} {
  utl::error FLW 981 "mode hold: no clock gate condition found in the libraries"
}
set mode $::env(MODE_NAME)
set input $::env(MODE_INPUT)
set output $::env(MODE_OUTPUT)
set routed $::env(MODE_ROUTED)
puts "mode hold: $mode constraints on $input"
read_db $input
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

# Repair with the flow's cells only, which leaves out the slow delay cells
set_dont_use $::env(DONT_USE_CELLS)

# Estimate clock wires on the tree's layers, as the clock tree step does
set_wire_rc -clock -layers {M5 M6}

# Find the parasitics, estimated after the tree and extracted after routing
# A routed session reads the SPEF that an earlier session extracted
# (MODE_SPEF), or extracts its own and then must not write the database:
# extract_parasitics drops the router's patches from it, and sign-off then
# finds those shapes missing from the GDS.
set ::extracted 0
proc load_parasitics {} {
  if {$::routed} {
    if {[info exists ::env(MODE_SPEF)] && $::env(MODE_SPEF) ne ""} {
      set spef $::env(MODE_SPEF)
    } else {
      set spef $::env(MODE_WORK)/mode_hold_$::mode.spef
      if {!$::extracted} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $spef
        set ::extracted 1
      }
    }
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  } else {
    estimate_parasitics -placement
  }
}

# Read this mode's constraints alone, after the parasitics, as sign-off does
# The port budgets count from the register whose clock arrival is nearest the
# mean, which the constraints pick as they are read, so the parasitics come
# first; they are read again after the constraints' loads. OpenROAD aborts in
# parasitic estimation with a second mode loaded, so every mode gets a
# session of its own.
set ::clock_tree_built 1
load_parasitics
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
load_parasitics

proc report_hold_buffers {label counts} {
  puts -nonewline "mode hold: $::mode $label, hold buffers"
  dict for {kind count} $counts {
    puts -nonewline " | $kind $count"
  }
  puts ""
}

proc report_mode {label} {
  puts "mode hold: $::mode $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay min -group_path_count 10 -format end
  report_checks -path_delay max -group_path_count 5 -format end
  foreach corner [get_scenes *] {
    puts "mode hold: $::mode $label at the $corner corner"
    report_checks -path_delay min_max -scenes $corner -format slack_only
  }
}

# List the nets whose setup slack is below a bound, by their drivers
proc critical_nets {bound} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        break
      }
    }
    foreach bterm [$net getBTerms] {
      if {$pin eq "" && [$bterm getIoType] eq "INPUT"} {
        set pin [sta::find_pin [$bterm getName]]
      }
    }
    if {$pin eq "" || $pin eq "NULL"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $bound} {
      lappend found [$net getName]
    }
  }
  return $found
}

# Report the mode before the repair
set before [hold_buffers $block]
report_hold_buffers "before repair" $before
report_mode "before repair"
set hold_margin [expr {[info exists ::env(MODE_HOLD_MARGIN)] ? $::env(MODE_HOLD_MARGIN) : 0}]
set violated [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin}]

# Buffer the vid_ready flag paths
# The buffer goes in before the nets are kept off, since a kept net takes no
# new pin. Its own net is then kept off with the vid_ready net.
if {[info exists ::env(MODE_FLAG_BUFFER)] && $::env(MODE_FLAG_BUFFER) ne "" && $::env(MODE_REPAIR) && !$routed} {
  source [file join [file dirname [file normalize [info script]]] port_flags.tcl]
  if {[port_flags_buffer $block] ne ""} {
    utl::error FLW 963 "mode hold: the database already has the flag registers' hold buffer on vid_ready"
  }
  set flag_master [[ord::get_db] findMaster $::env(MODE_FLAG_BUFFER)]
  set flag_pins [buffer_port_flags $block $flag_master hold_flags register_instance]
  load_parasitics
  puts "mode hold: $mode put hold_flags ($::env(MODE_FLAG_BUFFER)) on vid_ready in front of [join [lmap pin $flag_pins {string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]}] {, }]"
}

# Keep the hold buffers of this mode off the nets that another mode needs fast
# A hold repair in one mode can't see the other mode's setup, and one hold
# buffer costs up to 120 ps at SS.
set protected {}
if {[info exists ::env(MODE_PROTECT)] && [file exists $::env(MODE_PROTECT)]} {
  set protected [split [string trim [read [open $::env(MODE_PROTECT)]]] "\n"]
  foreach name $protected {
    [$block findNet $name] setDoNotTouch 1
  }
  puts "mode hold: $mode repair keeps off [llength $protected] nets"
}
if {[$block findNet hold_flags_net] ne "NULL" && "hold_flags_net" ni $protected && $protected ne {}} {
  [$block findNet hold_flags_net] setDoNotTouch 1
  lappend protected hold_flags_net
}

# Clock branch of a register pin: the clock gate or trunk tap that its tree hangs from
proc mode_clock_branch {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    if {[info exists ::mode_branch([$net getName])]} {
      return $::mode_branch([$net getName])
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set driver [$driver getInst]
    if {[string match "ICG*" [[$driver getMaster] getName]] || [string match "clock_ungated_*" [$driver getName]]
        || [$driver findITerm A] eq "NULL"} {
      set ::mode_branch([$net getName]) [$driver getName]
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Repair hold, recovery and removal with the stage's margin
# After the tree, hold buffers go in and the cells are legalised. After
# routing, only threshold-voltage swaps: they move no cell and touch no wire.
# The ECO that buffered and routed the block again (route 4) gave a layout
# that the router called clean and sign-off's routing check and DRC deck did
# not, with the cause not found.
set repaired 0
if {$::env(MODE_REPAIR) && $routed && $violated} {
  set swaps [vt_swap_hold $hold_margin $protected $::env(MODE_CRITICAL_SLACK)]
  puts "mode hold: $mode swapped $swaps cells to a slower flavour"
  set repaired 1
} elseif {$::env(MODE_REPAIR) && !$routed} {
  # Input ports get more margin than the rest. Their hold counts from the
  # register nearest the mean clock arrival, and routing moved the arrival of
  # some far registers 26 to 35 ps against it on route 5, more than the links
  # between neighbouring registers moved. The budget is tightened for this
  # repair only; the database is reported with the true budget by a session
  # of its own.
  if {[info exists ::env(MODE_PORT_MARGIN)] && $::env(MODE_PORT_MARGIN) > 0} {
    set budget [at_mean_arrival $::env(MODE_PORT_CLOCK)]
    set_input_delay {*}$budget -min [expr {-$::env(MODE_PORT_MARGIN)}] [all_inputs -no_clocks]
    puts "mode hold: $mode repair counts the input ports $::env(MODE_PORT_MARGIN) ps early, from $budget"
  }
  # Split the ends between two sessions. The scan links between registers (SI
  # pins) get a margin of their own and no net kept off, since a buffer in
  # front of an SI pin delays no func path. Every other end, the links from
  # scan input ports among them, keeps the func-critical nets free.
  set ends [expr {[info exists ::env(MODE_HOLD_ENDS)] ? $::env(MODE_HOLD_ENDS) : "all"}]
  set across {}
  if {$ends ne "all"} {
    set left_out {}
    foreach pair [hold_endpoints $::env(MODE_HOLD_MARGIN) 1] {
      lassign $pair endpoint start
      set is_link [expr {![$endpoint is_top_level_port] && [get_property $endpoint lib_pin_name] eq "SI"
        && ![$start is_top_level_port]}]
      if {($ends eq "links") != $is_link} {
        lappend left_out $endpoint
      } elseif {$is_link && [mode_clock_branch $start] ne [mode_clock_branch $endpoint]} {
        lappend across $endpoint
      }
    }
    if {[llength $left_out]} {
      set_false_path -hold -to $left_out
    }
    puts "mode hold: $mode repair of the $ends ends leaves out [llength $left_out] ends under the margin"
  }

  # Repair links within one clock branch to 12 ps first
  # Routing moves one branch's arrival against another's, so only the links
  # between branches take the stage's margin. Route 29's three 1.0 GHz hold
  # misses (-2.6 ps at FF) were such links, 253 of its 7,363, and fell by up
  # to 25 ps from the tree to the routed layout.
  if {$ends eq "links"} {
    set within {}
    foreach pair [hold_endpoints $::env(MODE_HOLD_MARGIN) 1] {
      set endpoint [lindex $pair 0]
      if {$endpoint ni $across} {
        lappend within $endpoint
      }
    }
    puts "mode hold: $mode links under the margin: [llength $across] between clock branches, [llength $within] within one"
    repair_timing -hold -hold_margin 12 -setup_margin 0 -verbose
    if {[llength $within]} {
      set_false_path -hold -to $within
    }
  }
  repair_timing -hold -hold_margin $::env(MODE_HOLD_MARGIN) -setup_margin 0 -verbose
  detailed_placement
  check_placement -verbose
  global_connect
  set after [hold_buffers $block]
  report_hold_buffers "after repair" $after
  set repaired 1
}
foreach name $protected {
  [$block findNet $name] setDoNotTouch 0
}

# Report the mode after the repair
# A swap keeps every wire, so the routed parasitics stand. The arrivals are
# searched again from scratch before the report: after replace_cell on
# registers, OpenSTA's running worst slack and TNS counted the floating output
# of a clock load cell on a swapped register's leaf net as a failing end
# (-5312.82 ps on route 21's grade), while every path met.
if {$repaired} {
  if {!$routed} {
    load_parasitics
  }
  sta::arrivals_invalid
  report_mode "after repair"
} else {
  puts "mode hold: $mode needs no repair here"
}

# Fill the rows again after routing
if {$routed} {
  remove_fillers
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
}

# List the nets that the other mode's repair must keep off
if {[info exists ::env(MODE_CRITICAL)]} {
  set critical [critical_nets $::env(MODE_CRITICAL_SLACK)]
  set handle [open $::env(MODE_CRITICAL) w]
  puts $handle [join $critical "\n"]
  close $handle
  puts "mode hold: $mode has [llength $critical] nets below $::env(MODE_CRITICAL_SLACK) ps of setup slack"
}
if {$output ne ""} {
  if {$::extracted} {
    utl::error FLW 983 "mode hold: $mode extracted the layout in this session, which drops the router's patches, so it writes no database"
  }
  write_db $output
}
