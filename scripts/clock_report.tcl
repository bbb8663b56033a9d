# Clock insertion and skew report

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $project_dir flow clock_procs.tcl]

set corner $::env(CLOCK_REPORT_CORNER)
set odb $::env(CLOCK_REPORT_ODB)
set budget_clock $::env(CLOCK_REPORT_CLOCK)
set insertion_limit $::env(CLOCK_REPORT_INSERTION)
set skew_limit $::env(CLOCK_REPORT_SKEW)
set stem $::env(CLOCK_REPORT_STEM)
set mode $::env(CLOCK_REPORT_MODE)
set failures {}

# Load one corner, the routed database and its extracted parasitics
puts "clock report: $mode mode, $corner corner, $odb"
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $odb
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] != "NULL"} {
    incr routed
  }
}
if {!$routed} {
  utl::error FLW 961 "clock report: $odb has no routed wires to extract"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set name [expr {$mode == "func" ? "${stem}_$corner" : "${stem}_${mode}_$corner"}]
set spef $::env(REPORTS_DIR)/$name.spef
write_spef $spef
read_spef $spef

# Read the mode's constraints as after the tree
set ::clock_tree_built 1
read_sdc [expr {$mode == "func" ? $::env(DAROCA_SDC) : $::env(CLOCK_REPORT_SHIFT_SDC)}]

# Release scan_en again in shift mode. Held at 1, it makes the timer switch
# off the CLK to GCLK arc of the kit's ICG cells, so the gated regions would
# get no clock. The rising arc has a single table, whatever SE is.
if {$mode == "shift"} {
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Name a region after its clock gate, taking the copies of a gate together
proc clock_region {gate} {
  if {$gate == ""} {
    return ungated
  }
  if {[regexp {^(.*)_\d+$} $gate -> original] && [[ord::get_db_block] findInst $original] != "NULL"} {
    return $original
  }
  return $gate
}

# Every sink below each clock port as {clock port region kind pin ps}, with its latest rising arrival
proc clock_report_sinks {} {
  set block [ord::get_db_block]
  set sinks {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach source [get_property $clock sources] {
      set port [$block findBTerm [get_full_name $source]]
      if {$port == "NULL" || [$port getNet] == "NULL"} {
        lappend ::failures "$clock_name: source [get_full_name $source] is not a connected port"
        continue
      }
      foreach sink [clock_sinks [$port getNet]] {
        lassign $sink iterm gate
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set time [clock_arrival $iterm]
        if {$time == ""} {
          lappend ::failures "$clock_name: no arrival at $name"
          continue
        }
        set kind [expr {[clock_is_macro_clock $iterm] ? "sram" : "register"}]
        lappend sinks [list $clock_name [$port getName] [clock_region $gate] $kind [string map {\\ {}} $name] [expr {$time * 1e12}]]
      }
    }
  }
  return $sinks
}

# Read the spare cells, whose clock pins may be tied low
set ::clock_report_spares [dict create]
if {[info exists ::env(CLOCK_REPORT_SPARES)] && $::env(CLOCK_REPORT_SPARES) ne ""} {
  set handle [open $::env(CLOCK_REPORT_SPARES)]
  gets $handle
  while {[gets $handle line] >= 0} {
    dict set ::clock_report_spares [lindex [split $line \t] 0] 1
  }
  close $handle
}

proc clock_report_tied {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Check that every register and SRAM clock pin was reached from a clock port
proc clock_report_missed {sinks} {
  set block [ord::get_db_block]
  set reached {}
  foreach sink $sinks {
    dict set reached [lindex $sink 4] 1
  }
  set missed 0
  set spare_clocks 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set master [$inst getMaster]
      set name [string map {\\ {}} [$inst getName]/[[$iterm getMTerm] getName]]
      if {[$iterm getNet] == "NULL" || ![$iterm isInputSignal] || [dict exists $reached $name]} {
        continue
      }
      if {[clock_is_macro_clock $iterm]} {
        set clocked 1
      } else {
        set lib_pin [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
        set clocked [expr {$lib_pin != "" && [get_property $lib_pin is_register_clock] && ![clock_is_gate $inst]}]
      }

      # Count a listed spare's tied clock pin apart
      if {$clocked && [dict exists $::clock_report_spares [$inst getName]] && [clock_report_tied $iterm]} {
        incr spare_clocks
      } elseif {$clocked} {
        incr missed
        if {$missed <= 10} {
          puts "clock report: $name is not reached from a clock port"
        }
      }
    }
  }
  if {$spare_clocks} {
    puts "clock report: $spare_clocks clock pins of spare flip-flops are tied low and on no clock"
  }
  if {$missed} {
    lappend ::failures "$missed register or SRAM clock pins are not reached from a clock port"
  }
}

# Count and time a set of sinks as {registers srams min mean max skew}
proc clock_figures {sinks} {
  set times [lsearch -all -inline -index 5 -subindices $sinks *]
  set srams [llength [lsearch -all -exact -index 3 $sinks sram]]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [expr {[llength $sinks] - $srams}] $srams $low $mean $high [expr {$high - $low}]]
}

# Group the sinks by clock, port and region, with a total for each port of
# several regions and for each clock, as {clock port region label figures...}
proc clock_rows {sinks} {
  set rows {}
  foreach clock [lsort -unique [lsearch -all -inline -index 0 -subindices $sinks *]] {
    set clock_sinks [lsearch -all -inline -exact -index 0 $sinks $clock]
    set ports [lsort -unique [lsearch -all -inline -index 1 -subindices $clock_sinks *]]
    foreach port $ports {
      set port_sinks [lsearch -all -inline -exact -index 1 $clock_sinks $port]
      set regions [lsort -unique [lsearch -all -inline -index 2 -subindices $port_sinks *]]
      if {"ungated" in $regions} {
        set regions [concat [lsearch -all -inline -not -exact $regions ungated] ungated]
      }
      foreach region $regions {
        set label [expr {[llength $ports] > 1 ? "$port $region" : $region}]
        lappend rows [list $clock $port $region $label {*}[clock_figures [lsearch -all -inline -exact -index 2 $port_sinks $region]]]
      }
      if {[llength $ports] > 1 && [llength $regions] > 1} {
        lappend rows [list $clock $port (all) "$port (all)" {*}[clock_figures $port_sinks]]
      }
    }
    lappend rows [list $clock (all) (all) (all) {*}[clock_figures $clock_sinks]]
  }
  return $rows
}

# Print the rows to the log
proc clock_print {rows} {
  puts [format "clock report: %-8s %-50s %6s %8s %8s %8s %8s" clock region sinks "min ps" "mean ps" "max ps" "skew ps"]
  foreach row $rows {
    lassign $row clock port region label registers srams low mean high skew
    puts [format "clock report: %-8s %-50s %6d %8.1f %8.1f %8.1f %8.1f" $clock $label [expr {$registers + $srams}] $low $mean $high $skew]
  }
}

# Write every sink with its arrival to a table
proc clock_write_sinks {path mode corner sinks} {
  set table [open $path w]
  puts $table "# Generated by scripts/clock_report.tcl: clock, port, region, sink pin and latest rising clock arrival in ps, $mode mode at the $corner corner"
  foreach sink $sinks {
    lassign $sink clock port region kind name picoseconds
    puts $table [format "%s\t%s\t%s\t%s\t%.1f" $clock $port $region $name $picoseconds]
  }
  close $table
}

# Write one mode and corner as a reStructuredText table
proc clock_rst_table {out table_mode rows} {
  set lines [list [list [expr {$table_mode == "func" ? "Clock" : "Port"}] Region Flip-flops "SRAM pins" "Min (ps)" "Mean (ps)" "Max (ps)" "Skew (ps)"]]
  foreach row $rows {
    lassign $row clock port region label registers srams low mean high skew
    set source [expr {$table_mode == "func" ? $clock : $port}]
    set source [expr {$source == "(all)" ? "all" : "``$source``"}]
    set region [expr {$region in {(all) ungated} ? [string trim $region ()] : "``$region``"}]
    lappend lines [list $source $region $registers $srams $low $mean $high $skew]
  }
  set widths [lrepeat [llength [lindex $lines 0]] 0]
  foreach line $lines {
    set widths [lmap width $widths cell $line {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set text [lmap line $lines {string trimright [join [lmap width $widths cell $line {format %-*s $width $cell}] "  "]}]
  puts $out [join [list $rule [lindex $text 0] $rule {*}[lrange $text 1 end] $rule ""] \n]
}

# Measure every clock of the mode
set sinks [clock_report_sinks]
clock_write_sinks $::env(REPORTS_DIR)/$name.tsv $mode $corner $sinks
clock_report_missed $sinks
set rows [clock_rows $sinks]
clock_print $rows

# Keep the region figures for the region report
if {![llength $failures]} {
  set table [open $::env(REPORTS_DIR)/${stem}_regions_${mode}_$corner.tsv w]
  foreach row $rows {
    puts $table [join [list {*}[lrange $row 0 5] {*}[lmap value [lrange $row 6 end] {format %.1f $value}]] \t]
  }
  close $table
}

# Gather every mode and corner into the region report after the last one
set modes $::env(CLOCK_REPORT_MODES)
set corners $::env(CLOCK_REPORT_CORNERS)
set last [expr {$mode == [lindex $modes end] && $corner == [lindex $corners end]}]
set measured {}
if {$last && ![llength $failures]} {
  foreach table_mode $modes {
    foreach table_corner $corners {
      set path $::env(REPORTS_DIR)/${stem}_regions_${table_mode}_$table_corner.tsv
      if {![file exists $path]} {
        lappend failures "no region figures for $table_mode mode at the $table_corner corner in $path"
        continue
      }
      set table [open $path]
      foreach line [split [string trimright [read $table] \n] \n] {
        dict lappend measured $table_mode,$table_corner [split $line \t]
      }
      close $table
    }
  }
}
set corner_names {slow SS typical TT fast FF}
if {$last && ![llength $failures]} {
  set rst $::env(CLOCK_REPORT_REGIONS)
  set commit [string trim $::env(CLOCK_REPORT_COMMIT)]
  if {$commit == ""} {
    set commit "not recorded (give CLOCK_REPORT_COMMIT to the make target)"
  } else {
    set commit "``$commit``"
  }
  set out [open $rst w]
  puts $out "Daroca-ISP clock regions"
  puts $out "========================"
  puts $out ""
  puts $out "Generated by ``$::env(CLOCK_REPORT_COMMAND)``"
  puts $out "with scripts/clock_report.tcl. Regenerate it rather than edit it."
  puts $out ""
  puts $out ":Database: ``[string map [list $project_dir/ ""] $odb]``"
  puts $out ":SHA-256: ``[lindex [exec sha256sum $odb] 0]``"
  puts $out ":Commit: $commit"
  puts $out ""
  puts $out "Each figure is the latest rising clock arrival at a sink, measured from"
  puts $out "the clock port with propagated clocks, parasitics extracted from the"
  puts $out "database and the derates of the constraints (5% late on cells and nets)."
  puts $out "A sink is a flip-flop clock pin or an SRAM clock pin. A region of"
  puts $out "``clk_core`` is named after its clock gate, with the gate's copies on the"
  puts $out "trunk taken together, and the ungated region is the branch without a gate."
  puts $out "Skew is the latest less the earliest arrival. SS and FF are the slow and"
  puts $out "fast libraries."
  puts $out ""
  foreach table_mode $modes {
    foreach table_corner $corners {
      set title "[dict get {func {Function mode} shift {Shift mode}} $table_mode] at [dict get $corner_names $table_corner]"
      puts $out $title
      puts $out [string repeat - [string length $title]]
      puts $out ""
      if {$table_mode == "func"} {
        puts $out "The constraints are [string map [list $project_dir/ ""] $::env(FUNC_SDC)], read through constraints/flow.sdc."
      } else {
        puts $out "The constraints are constraints/shift.sdc, with ``scan_clk`` on ``clk_core``,"
        puts $out "``clk_rx`` and ``pclk``. The case analysis on ``scan_en`` is taken off again,"
        puts $out "because with it the timer switches off the clock arc of the kit's clock"
        puts $out "gates and the gated regions would see no clock."
      }
      puts $out ""
      clock_rst_table $out $table_mode [dict get $measured $table_mode,$table_corner]
    }
  }
  close $out
  puts "clock report: wrote $rst"
}

# Check the budget clock against its limits in function mode
if {$mode == "func"} {
  set budget_sinks [lsearch -all -inline -exact -index 0 $sinks $budget_clock]
  if {[llength $budget_sinks]} {
    lassign [clock_figures $budget_sinks] registers srams low mean high skew
    if {$high > $insertion_limit} {
      lappend failures [format "%s insertion %.1f ps is over %s ps" $budget_clock $high $insertion_limit]
    }
    if {$skew > $skew_limit} {
      lappend failures [format "%s skew %.1f ps is over %s ps" $budget_clock $skew $skew_limit]
    }
  } else {
    lappend failures "no sink of $budget_clock was found"
  }
}

foreach failure $failures {
  puts "clock report: FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 962 "clock report: [llength $failures] failures in $mode mode at the $corner corner"
}
puts "clock report: PASS in $mode mode at the $corner corner"
