# Views: stand-alone constraints at one corner

source [file join [file dirname [file normalize [info script]]] corner.tcl]

set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set source_sdc $::env(VIEWS_SDC)
set output $::env(VIEWS_DIR)/daroca_isp_${mode}_$corner.sdc

# Split a constraint script into commands, each with the comment lines above it
proc sdc_commands {text} {
  set commands {}
  set above {}
  set command ""
  foreach line [split $text \n] {
    if {$command == ""} {
      if {[regexp {^\s*(#.*)?$} $line]} {
        lappend above [string trim $line]
        continue
      }
      set command $line
    } else {
      append command \n $line
    }
    if {[info complete $command\n]} {
      lappend commands [list $above [string trim $command]]
      set above {}
      set command ""
    }
  }
  if {$command != ""} {
    utl::error FLW 1003 "views: unfinished command in the constraints: $command"
  }
  return [list $commands $above]
}

# Put a port delay against the mean clock arrival as a number, taking the
# register clock pin's late arrival for -max and its early one for -min
proc resolve_delay {command variable} {
  global arrivals noted pending corner
  lassign [dict get $arrivals $variable] clock pin
  if {![regexp {^(set_input_delay|set_output_delay)\s} $command -> kind]} {
    utl::error FLW 1004 "views: \$$variable is used outside a port delay: $command"
  }
  if {[regexp -all {\s-(max|min)\s} $command] != 1 || ![regexp {\s-(max|min)\s+(\S+)} $command -> side value]
      || ![string is double -strict $value]} {
    utl::error FLW 1005 "views: a port delay against \$$variable needs exactly one -max or -min number: $command"
  }
  set latency [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $latency]} {
    utl::error FLW 1006 "views: no $side arrival at [get_full_name $pin]"
  }
  if {$variable ni $noted} {
    lappend pending "# The mean $clock arrival at the $corner corner is taken at [get_full_name $pin]," \
      [format "# %.3f ps late and %.3f ps early. It is added to input delays and taken from output delays." \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    lappend noted $variable
  }
  if {$kind == "set_input_delay"} {
    set resolved [expr {$value + $latency}]
  } else {
    set resolved [expr {$value - $latency}]
  }
  regsub "\\{\\*\\}\\\$$variable\\M" $command "-clock $clock" command
  regsub {(\s-(max|min)\s+)\S+} $command "\\1[format %.3f $resolved]" command
  return $command
}

# Run each command, and write what it set without variables or procedure calls
proc resolve {commands} {
  global arrivals texts pending body
  foreach entry $commands {
    lassign $entry above command
    lappend pending {*}$above
    set verb [lindex [split $command] 0]
    if {$verb == "source"} {
      uplevel #0 $command
      continue
    }
    if {$verb == "set"} {
      if {![regexp {^set\s+(\w+)\s+(\[.*\])$} $command -> name value]} {
        utl::error FLW 1007 "views: can't carry this into a stand-alone file: $command"
      }
      uplevel #0 $command
      if {[regexp {^\[at_mean_arrival\s+(\S+)\]$} $value -> clock]} {
        set words [set ::$name]
        set pin_index [lsearch -exact $words -reference_pin]
        if {$pin_index < 0} {
          utl::error FLW 1008 "views: $clock has no built tree to take the mean arrival from"
        }
        dict set arrivals $name [list [lindex $words 1] [lindex $words $pin_index+1]]
      } else {
        dict set texts \$$name $value
      }
      continue
    }
    if {$verb == "if"} {
      if {[llength $command] != 3} {
        utl::error FLW 1009 "views: only a plain if can be resolved: $command"
      }
      if {[uplevel #0 [list expr [lindex $command 1]]]} {
        resolve [lindex [sdc_commands [string trim [lindex $command 2] \n]] 0]
      }
      continue
    }
    uplevel #0 $command
    foreach name [dict keys $arrivals] {
      if {[string first "\$$name" $command] >= 0} {
        set command [resolve_delay $command $name]
      }
    }
    set names [lsort -command {apply {{a b} {expr {[string length $b] - [string length $a]}}}} [dict keys $texts]]
    set command [string map [concat {*}[lmap name $names {list $name [dict get $texts $name]}]] $command]
    if {[string first "\$" $command] >= 0} {
      utl::error FLW 1010 "views: a variable is left in: $command"
    }
    lappend body {*}$pending $command
    set pending {}
  }
}

# Load the corner and take the project's constraints as after the tree
puts "views: $mode constraints at the $corner corner from $source_sdc"
load_corner $corner
set ::clock_tree_built 1
set handle [open $source_sdc]
set text [read $handle]
close $handle
set title [lindex [split $text \n] 0]
lassign [sdc_commands [join [lrange [split $text \n] 1 end] \n]] commands tail
set arrivals {}
set noted {}
set texts {}
set pending {}
set body {}
resolve $commands

# Propagate the clocks, which the port delays count from
set_propagated_clock [all_clocks]
lappend body {*}$pending {*}$tail "# Clock tree" \
  "# The port delays count from the built tree, so every clock is propagated." \
  "set_propagated_clock \[all_clocks\]"

# Write the stand-alone file
set handle [open $output w]
puts $handle "$title, $corner corner"
puts $handle "# Generated by scripts/views/constraints.tcl from [file tail [file dirname $source_sdc]]/[file tail $source_sdc] and the routed database."
puts $handle "# Port delays against the mean clock arrival are resolved to numbers at this corner."
puts $handle [string trimright [join $body \n]]
close $handle
puts "views: wrote $output"

# Record the signal ports' slacks, for the check to compare
set handle [open $::env(VIEWS_WORK)/port_slack_${mode}_$corner.tsv w]
foreach port [get_ports *] {
  if {[[[ord::get_db_block] findBTerm [get_full_name $port]] getSigType] in {POWER GROUND}} {
    continue
  }
  puts $handle "[get_full_name $port]\t[get_property $port slack_max]\t[get_property $port slack_min]"
}
close $handle
puts [format "views: %s %s worst slack %.1f ps setup, %.1f ps hold" $mode $corner \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts "views: $mode $corner constraints, session [views_elapsed]"
