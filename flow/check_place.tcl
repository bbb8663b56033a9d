# Placement checks

source $::env(SCRIPTS_DIR)/util.tcl
set flow_dir [file dirname [file normalize [info script]]]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set failures {}

# Read the constraints and keep every warning
puts "check: reading $::env(CHECK_SDC)"
utl::teeStringBegin
set sdc_error [catch {log_cmd read_sdc $::env(CHECK_SDC)} sdc_message]
set sdc_text [utl::teeStringEnd]
set sdc_warnings [regexp -all -line {^.*(WARNING|Warning|ERROR|Error).*$} $sdc_text]
if {$sdc_error} {
  lappend failures "the constraints do not read: $sdc_message"
} elseif {$sdc_warnings} {
  lappend failures "$sdc_warnings warnings while reading the constraints"
} else {
  puts "check: constraints read without a warning"
}

# Look for unconstrained and unclocked endpoints
log_cmd estimate_parasitics -placement
utl::teeStringBegin
log_cmd check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_text [utl::teeStringEnd]
set unconstrained 0
set counting 0
foreach line [split $setup_text "\n"] {
  if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoint} $line]} {
    set counting 1
    continue
  }
  if {[regexp {^Warning} $line]} {
    lappend failures "check_setup: $line"
    set counting 0
    continue
  }
  # An endpoint that only a set_max_delay bounds has no clocked arrival, so keep those with a slack.
  if {$counting && [regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin == ""} {
      set pin [get_ports -quiet $name]
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e29} {
      puts "check: unconstrained endpoint $name"
      incr unconstrained
    }
  }
}
if {$unconstrained} {
  lappend failures "$unconstrained unconstrained endpoints"
} else {
  puts "check: every endpoint is constrained"
}

# Check macro legality
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend failures "macro $name is turned to [$inst getOrient], across its pin layer"
  }
  foreach other $macros {
    if {$other == $inst || [$other getName] < $name} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] && [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}
puts "check: [llength $macros] macros checked for legality"

# Check that every supply pin is connected
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "check: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies} {
  lappend failures "$open_supplies supply pins unconnected"
}
source $flow_dir/layer_rc.tcl
foreach net {VDD VSS} {
  if {[catch {log_cmd check_power_grid -net $net} message]} {
    lappend failures "check_power_grid -net $net: $message"
  } else {
    puts "check: $net grid connected"
  }
}

# Report the worst setup paths at the slow corner
set report $::env(REPORTS_DIR)/3_place_setup.rpt
log_cmd report_checks -path_delay max -group_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 -scenes slow > $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end -digits 1 -scenes slow >> $report
puts "check: setup paths in $report"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_design_area

# Write the placed DEF for the floorplan check
log_cmd write_def $::env(PLACED_DEF)
puts "check: wrote $::env(PLACED_DEF)"

if {[llength $failures]} {
  foreach failure $failures {
    puts "check: FAIL $failure"
  }
  utl::error FLW 921 "placement checks failed: [llength $failures]"
}
puts "check: placement checks passed"
