# Setup endpoints by path group

# Environment: GRADE_ODB, GRADE_SPEF (or empty, with GRADE_RC), GRADE_LIBS,
# GRADE_SDC, GRADE_SLACK_MAX (ps, default 0), GRADE_TSV and GRADE_PATHS
# (optional)

suppress_message STA 1212
foreach lib $::env(GRADE_LIBS) {
  read_liberty $lib
}
read_db $::env(GRADE_ODB)

# Read the SPEF, or estimate from the placement with the platform's RC
# (GRADE_RC) when there is none
if {$::env(GRADE_SPEF) ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(GRADE_SPEF)] 1]
  read_spef $::env(GRADE_SPEF)
  sta::set_path_divider /
  set ::clock_tree_built 1
  read_sdc $::env(GRADE_SDC)
  set_propagated_clock [all_clocks]
  set parasitics [file tail $::env(GRADE_SPEF)]
} else {
  source $::env(GRADE_RC)
  set_wire_rc -clock -layers {M5 M6}
  set ::clock_tree_built [expr {[llength [get_cells -quiet clock_trunk_*]] > 0}]
  read_sdc $::env(GRADE_SDC)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -placement
  set parasitics "the placement estimate"
}
set bound [expr {[info exists ::env(GRADE_SLACK_MAX)] ? $::env(GRADE_SLACK_MAX) : 0}]

proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro:[$master getName]:[$inst getName]
  }
  if {[string match ICG* [$master getName]]} {
    return gate
  }
  return cell
}

proc group_of {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_kind [pin_kind $start]
  set end_kind [pin_kind $end]
  if {$start_kind eq "port"} {
    return "from input port [get_full_name $start]"
  }
  if {$end_kind eq "port"} {
    return "to video output ports"
  }
  if {$end_kind eq "gate"} {
    return "clock gate enables"
  }
  if {[string match macro:* $start_kind]} {
    lassign [split $start_kind :] - master inst
    if {[string match *line_window* $inst]} {
      return "line-buffer reads ($master)"
    } elseif {[string match *defect_list* $inst]} {
      return "defect-list reads ($master)"
    } elseif {[string match *table* $inst]} {
      return "gain table reads ($master)"
    }
    return "other macro reads ($master)"
  }
  if {[string match macro:* $end_kind]} {
    return "macro inputs"
  }
  return "register to register"
}

set paths [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max [expr {$bound}] -sort_by_slack]
set counts [dict create]
set worst [dict create]
set out ""
if {[info exists ::env(GRADE_TSV)]} {
  set out [open $::env(GRADE_TSV) w]
  puts $out "slack_ps\tgroup\tstartpoint\tendpoint"
}
foreach path $paths {
  set slack [expr {[$path slack] * 1e12}]
  set group [group_of $path]
  dict incr counts $group
  if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
    dict set worst $group $slack
  }
  if {$out ne ""} {
    puts $out [format "%.1f\t%s\t%s\t%s" $slack $group [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
if {$out ne ""} {
  close $out
}
puts "grade endpoints: [llength $paths] setup endpoints under $bound ps on $parasitics with [file tail $::env(GRADE_SDC)]"
foreach group [lsort [dict keys $counts]] {
  puts [format "grade endpoints: %-40s %6d worst %7.1f ps" $group [dict get $counts $group] [dict get $worst $group]]
}

# Print the worst paths in full
if {[info exists ::env(GRADE_PATHS)] && $::env(GRADE_PATHS) > 0} {
  report_checks -path_delay max -group_path_count $::env(GRADE_PATHS) -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout} -digits 1
}
