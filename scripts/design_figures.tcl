# Clock gating, threshold, scan link and utilization figures

source [file join [file dirname [file normalize [info script]]] .. flow clock_procs.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow hold_buffers.tcl]

set failures {}
set break_input [expr {[info exists ::env(FIGURES_BREAK)] ? $::env(FIGURES_BREAK) : ""}]

# Load the slow corner and the final database
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FIGURES_ODB)
set block [ord::get_db_block]
puts "figures: $::env(FIGURES_ODB)"

# Bypass every clock gate, for the check's own failing run
if {$break_input == "gates"} {
  foreach inst [$block getInsts] {
    if {[clock_is_gate $inst]} {
      set gated [[$inst findITerm GCLK] getNet]
      set clock [[$inst findITerm CLK] getNet]
      foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $clock
        }
      }
    }
  }
  puts "figures: every clock gate bypassed, as a bad input"
}

# Swap every cell to its SLVT twin, for the check's own failing run
if {$break_input == "slvt"} {
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[$inst isDoNotTouch]} {
      continue
    }
    if {[regsub {_ASAP7_75t_(R|L)$} $name _ASAP7_75t_SL twin]} {
      set master [[ord::get_db] findMaster $twin]
      if {$master != "NULL" && [$inst swapMaster $master]} {
        incr swapped
      }
    }
  }
  puts "figures: $swapped cells swapped to SLVT, as a bad input"
}

# Put a hold buffer in front of every scan input, for the check's own failing run
if {$break_input == "links"} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set added 0
  foreach link [scan_links $block] {
    set pin [[lindex $link 0] findITerm SI]
    set net [$pin getNet]
    set buffer [odb::dbInst_create $block $master hold[expr {900000 + $added}]]
    set buffered [odb::dbNet_create $block figures_break_net_$added]
    $pin disconnect
    $pin connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    incr added
  }
  puts "figures: a hold buffer put in front of each of $added scan inputs, as a bad input"
}

# Remove one spare cell, for the check's own failing run
if {$break_input == "spares"} {
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      puts "figures: spare [$inst getName] removed, as a bad input"
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 0
        }
      }
      odb::dbInst_destroy $inst
      break
    }
  }
}

# Share of clk_core flip-flops behind a regional clock gate
set clock_net [[$block findBTerm $::env(FIGURES_CLOCK)] getNet]
set flops 0
set gated 0
foreach sink [clock_sinks $clock_net] {
  lassign $sink iterm gate
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  incr flops
  if {$gate != ""} {
    incr gated
  }
}
if {$flops == 0} {
  lappend failures "no flip-flop was found on $::env(FIGURES_CLOCK)"
  set gated_pct 0
} else {
  set gated_pct [expr {100.0 * $gated / $flops}]
}
puts [format "figures: %s flip-flops behind a clock gate %d of %d, %.1f%% (at least %s%%)" \
  $::env(FIGURES_CLOCK) $gated $flops $gated_pct $::env(FIGURES_GATED_MIN)]
if {$gated_pct < $::env(FIGURES_GATED_MIN)} {
  lappend failures [format "gated share %.1f%% is under %s%%" $gated_pct $::env(FIGURES_GATED_MIN)]
}

# Spare cells against the list that placement wrote
# Each listed spare must keep its cell, place and orientation. Distances run
# from row points sampled as placement sampled them to the nearest cluster
# centre.
if {[info exists ::env(FIGURES_SPARES)] && $::env(FIGURES_SPARES) ne ""} {
  set units [$block getDbUnitsPerMicron]
  set handle [open $::env(FIGURES_SPARES)]
  gets $handle
  set listed 0
  set kinds [dict create]
  set members [dict create]
  set used 0
  set spare_flops 0
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] name cell cluster x y orient
    incr listed
    dict incr kinds $cell
    dict incr members $cluster
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend failures "spare $name was removed"
      continue
    }
    if {[[$inst getMaster] getName] ne $cell} {
      lappend failures "spare $name is [[$inst getMaster] getName], placed as $cell"
    }
    lassign [$inst getLocation] inst_x inst_y
    if {abs($inst_x - round($x * $units)) > 1 || abs($inst_y - round($y * $units)) > 1} {
      lappend failures [format "spare %s moved from (%.3f, %.3f) to (%.3f, %.3f)" $name $x $y \
        [expr {$inst_x / double($units)}] [expr {$inst_y / double($units)}]]
    }
    if {[$inst getOrient] ne $orient} {
      lappend failures "spare $name is turned to [$inst getOrient], placed $orient"
    }
    set box [$inst getBBox]
    dict lappend centres $cluster [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[[$inst getMaster] isSequential]} {
      incr spare_flops
    }
    set in_use 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set driven [$iterm getNet]
        if {[llength [$driven getITerms]] > 1 || [llength [$driven getBTerms]]} {
          set in_use 1
        }
      }
    }
    if {![string match TIE* $cell]} {
      incr used $in_use
    }

    # An unused spare keeps every input on a tie cell
    if {!$in_use && ![string match TIE* $cell]} {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set tied 0
        if {[$iterm getNet] ne "NULL"} {
          foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
              set tied 1
            }
          }
        }
        if {!$tied} {
          lappend failures "unused spare $name has [[$iterm getMTerm] getName] off its tie cell"
        }
      }
    }
  }
  close $handle
  if {$listed == 0} {
    lappend failures "the spare list $::env(FIGURES_SPARES) is empty"
  }

  # Cluster centres and the farthest row point
  set cluster_points {}
  dict for {cluster coordinates} $centres {
    set sum_x 0.0
    set sum_y 0.0
    foreach {x y} $coordinates {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [expr {[llength $coordinates] / 2}]
    lappend cluster_points [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  set farthest 0.0
  set step [expr {round($::env(FIGURES_SPARE_SAMPLE) * $units)}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {([$row_box yMin] / [$row_box dy]) % max(1, round(double($step) / [$row_box dy]))} {
      continue
    }
    set y [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
    for {set x [$row_box xMin]} {$x <= [$row_box xMax]} {incr x $step} {
      set nearest inf
      foreach point $cluster_points {
        lassign $point px py
        set nearest [expr {min($nearest, hypot($px - $x, $py - $y))}]
      }
      set farthest [expr {max($farthest, $nearest)}]
    }
  }
  set farthest [expr {$farthest / $units}]
  set sizes [dict values $members]
  puts -nonewline [format "figures: spare cells %d in %d clusters of %d to %d, %d in use |" $listed [dict size $members] \
    [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes] $used]
  dict for {cell count} $kinds {
    puts -nonewline " $cell $count"
  }
  puts ""
  dict for {cluster count} $members {
    puts "figures: spare cluster $cluster $count cells"
  }
  puts [format "figures: farthest row point %.1f um from its nearest spare cluster (at most %s um)" $farthest $::env(FIGURES_SPARE_REACH)]
  puts "figures: the $spare_flops spare flip-flops are on no clock and out of the clk_core count above"
  if {$farthest > $::env(FIGURES_SPARE_REACH)} {
    lappend failures [format "a row point lies %.1f um from every spare cluster" $farthest]
  }
}

# Share of SLVT cells, physical-only cells left out
set cells 0
set slvt 0
set area 0.0
set slvt_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
    set slvt_area [expr {$slvt_area + $cell_area}]
  }
}
set slvt_pct [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
puts [format "figures: SLVT cells %d of %d, %.1f%% (at most %s%%), %.1f%% of cell area" \
  $slvt $cells $slvt_pct $::env(FIGURES_SLVT_MAX) [expr {$area > 0 ? 100.0 * $slvt_area / $area : 0}]]
if {$cells == 0 || $slvt_pct > $::env(FIGURES_SLVT_MAX)} {
  lappend failures [format "SLVT share %.1f%% is over %s%%" $slvt_pct $::env(FIGURES_SLVT_MAX)]
}

# Hold buffers by the pin that they end on, and their cell area
set counts [hold_buffers $block]
set hold_area 0.0
set units [expr {pow([$block getDbUnitsPerMicron], 2)}]
foreach inst [$block getInsts] {
  if {[is_hold_buffer $inst]} {
    set hold_area [expr {$hold_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $units}]
  }
}
puts -nonewline "figures: hold buffers"
dict for {kind count} $counts {
  puts -nonewline " | $kind $count"
}
puts [format " | %.1f um2" $hold_area]
if {[info exists ::env(FIGURES_HOLD_TSV)] && $::env(FIGURES_HOLD_TSV) ne ""} {
  set handle [open $::env(FIGURES_HOLD_TSV) w]
  puts $handle "instance\tcell\tkinds"
  foreach inst [$block getInsts] {
    if {[is_hold_buffer $inst]} {
      puts $handle "[$inst getName]\t[[$inst getMaster] getName]\t[join [hold_buffer_kinds $inst] ,]"
    }
  }
  close $handle
  puts "figures: hold buffers listed in $::env(FIGURES_HOLD_TSV)"
}

# Share of scan chain links with a hold buffer
set links [scan_links $block]
set buffered 0
set buffers 0
foreach link $links {
  if {[lindex $link 1] > 0} {
    incr buffered
    incr buffers [lindex $link 1]
  }
}
set link_pct [expr {[llength $links] ? 100.0 * $buffered / [llength $links] : 100.0}]
puts [format "figures: scan links with a hold buffer %d of %d, %.1f%% (at most %s%%), %d buffers on them" \
  $buffered [llength $links] $link_pct $::env(FIGURES_LINK_SHARE_MAX) $buffers]
if {[llength $links] == 0 || $link_pct > $::env(FIGURES_LINK_SHARE_MAX)} {
  lappend failures [format "scan link hold buffer share %.1f%% is over %s%%" $link_pct $::env(FIGURES_LINK_SHARE_MAX)]
}

# Starting utilization: synthesised cells and macros over the floorplan's core
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(FIGURES_START_ODB)
set block [[$start_db getChip] getBlock]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "figures: starting utilization %.2f%% of %.1f um2 core in %s (%s%% within %s)" $utilization \
  [expr {$core_area / pow([$block getDbUnitsPerMicron], 2)}] $::env(FIGURES_START_ODB) \
  $::env(FIGURES_UTILIZATION) $::env(FIGURES_UTILIZATION_TOLERANCE)]
if {abs($utilization - $::env(FIGURES_UTILIZATION)) > $::env(FIGURES_UTILIZATION_TOLERANCE)} {
  lappend failures [format "starting utilization %.2f%% is not within %s of %s%%" $utilization \
    $::env(FIGURES_UTILIZATION_TOLERANCE) $::env(FIGURES_UTILIZATION)]
}

foreach failure $failures {
  puts "figures: FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 971 "figures: [llength $failures] failures"
}
puts "figures: PASS"
