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
