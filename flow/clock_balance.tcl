# Clock branch balance

source [file join [file dirname [file normalize [info script]]] clock_procs.tcl]

# Sinks below a tap's gate or buffer
proc clock_tap_sinks {tap} {
  set inst [[ord::get_db_block] findInst [lindex $tap 1]]
  if {[clock_is_gate $inst]} {
    return [clock_sinks [[$inst findITerm GCLK] getNet] [$inst getName]]
  }
  return [clock_sinks [[clock_output $inst] getNet]]
}

# Mean, earliest and latest arrival below each tap, in seconds
proc clock_branch_arrivals {} {
  sta::worst_slack_cmd max
  set found {}
  foreach tap $::clock_taps {
    set times {}
    foreach sink [clock_tap_sinks $tap] {
      set time [clock_arrival [lindex $sink 0]]
      if {$time != ""} {
        lappend times $time
      }
    }
    foreach sink [clock_tap_sinks $tap] {
      set ::clock_sink_tap([[[lindex $sink 0] getInst] getName]/[[[lindex $sink 0] getMTerm] getName]) [lindex $tap 0]
    }
    if {![llength $times]} {
      utl::error FLW 951 "clock: no clock arrives below the tap of [lindex $tap 0]"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set found [lindex $tap 0] [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
  }
  return $found
}

proc clock_report_branches {arrivals} {
  dict for {name figures} $arrivals {
    lassign $figures mean low high count
    puts [format "clock: %-50s %5d sinks, %5.1f to %5.1f ps, mean %5.1f ps" $name $count \
      [expr {$low * 1e12}] [expr {$high * 1e12}] [expr {$mean * 1e12}]]
  }
}

# Put a chain of pads in front of some input pins, fed from their net
proc clock_pad_pins {pins count x y} {
  set source [[lindex $pins 0] getNet]
  for {} {$count > 0} {incr count -1} {
    set output [clock_new_net clock_pad_net_[llength $::clock_pads]]
    foreach pin $pins {
      $pin disconnect
      $pin connect $output
    }
    set pad [clock_place_buffer clock_pad_[llength $::clock_pads] $::clock_pad_master $x $y $source $output]
    lappend ::clock_pads $pad
    set pins [list [clock_input $pad]]
  }
}

set block [ord::get_db_block]
set pad_master [[ord::get_db] findMaster $::env(CLOCK_PAD_BUFFER)]
set tolerance [expr {$::env(CLOCK_BALANCE_TOLERANCE) * 1e-12}]
set pad_delay 25e-12
set ::clock_pad_master $pad_master
set ::clock_pads {}
estimate_parasitics -placement

# Delay the early taps toward the latest branch's first mean arrival, a round of pads at a time
for {set round 1} {$round <= 10} {incr round} {
  set arrivals [clock_branch_arrivals]
  if {$round == 1} {
    puts "clock: branches before balancing"
    clock_report_branches $arrivals
  }
  if {$round == 1} {
    set latest 0
    dict for {name figures} $arrivals {
      set latest [expr {max($latest, [lindex $figures 0])}]
    }
  }
  set taps {}
  set changed 0
  foreach tap $::clock_taps {
    lassign $tap name tap_inst head_inst head_pin x y
    set short [expr {$latest - [lindex [dict get $arrivals $name] 0]}]
    if {$short > $tolerance} {

      # Put the pads between the trunk and the tap's first cell
      set count [expr {$round == 1 ? int($short / $pad_delay) : round($short / $pad_delay)}]
      if {$count > 0} {
        clock_pad_pins [list [[$block findInst $head_inst] findITerm $head_pin]] $count $x $y
        set head [clock_input [lindex $::clock_pads end]]
        set head_inst [[$head getInst] getName]
        set head_pin [[$head getMTerm] getName]
        set changed 1
      }
    }
    lappend taps [list $name $tap_inst $head_inst $head_pin $x $y]
  }
  set ::clock_taps $taps
  if {!$changed} {
    break
  }
  estimate_parasitics -placement

  # Learn the pads' delay from those placed so far
  sta::worst_slack_cmd max
  set delays {}
  foreach pad $::clock_pads {
    set before [clock_arrival [clock_input $pad]]
    set after [clock_arrival [clock_output $pad]]
    if {$before != "" && $after != ""} {
      lappend delays [expr {$after - $before}]
    }
  }
  if {[llength $delays]} {
    set pad_delay [expr {max(5e-12, [tcl::mathop::+ {*}$delays] / [llength $delays])}]
  }
}
# Pad the early sinks of each net in every branch, in front of a leaf buffer
# when all its loads are sinks and otherwise in front of those sinks alone
for {set trim 1} {$trim <= 4} {incr trim} {
  set arrivals [clock_branch_arrivals]
  set changed 0
  foreach tap $::clock_taps {
    set inst [$block findInst [lindex $tap 1]]
    if {[clock_is_gate $inst]} {
      set root [[$inst findITerm GCLK] getNet]
    } else {
      set root [[clock_output $inst] getNet]
    }
    set nets [list $root]
    set buffers {}
    foreach buffer [clock_buffers $root] {
      lappend nets [[clock_output $buffer] getNet]
      lappend buffers $buffer
    }
    foreach net $nets {
      set sinks {}
      set others 0
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        if {[clock_is_buffer $load_inst] || [clock_is_gate $load_inst]} {
          incr others
        } else {
          lappend sinks $load
        }
      }
      if {![llength $sinks]} {
        continue
      }
      set total 0
      foreach sink $sinks {
        set total [expr {$total + [clock_arrival $sink]}]
      }
      set early [expr {$latest - $total / [llength $sinks]}]
      set driver [[$net getFirstOutput] getInst]
      set count [expr {round($early / $pad_delay)}]
      if {$count < 1 || $early < $tolerance} {
        continue
      }
      if {!$others && $driver in $buffers} {
        lassign [clock_point [clock_input $driver]] x y
        clock_pad_pins [list [clock_input $driver]] $count $x $y
      } else {
        # At the centre of the sinks' box: at the first sink, route 29's
        # grade left a BUFx4 pad at one end of 27 registers over 18 um, and
        # their far clock pins read 63.6 ps of slew at TT (bar 60 ps)
        set xs {}
        set ys {}
        foreach sink $sinks {
          lassign [clock_point $sink] x y
          lappend xs $x
          lappend ys $y
        }
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        clock_pad_pins $sinks $count $x $y
      }
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
}

puts "clock: branches after [llength $::clock_pads] pad buffers in $round rounds, [format %.1f [expr {$pad_delay * 1e12}]] ps each"
clock_report_branches [clock_branch_arrivals]

# Delay the other clocks' trees to the same arrival. In shift mode one scan
# clock drives every domain, so their crossings and the scan ports are then
# timed as within one tree.
foreach name $::env(CLOCK_OTHER_PORTS) {
  set port [$block findBTerm $name]
  set loads {}
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set total 0
  set sinks [clock_sinks [$port getNet]]
  foreach sink $sinks {
    set total [expr {$total + [clock_arrival [lindex $sink 0]]}]
  }
  set count [expr {int(($latest - $total / [llength $sinks]) / $pad_delay)}]
  if {$count > 0} {
    set box [$port getBBox]
    clock_pad_pins $loads $count [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }
  set total 0
  foreach sink $sinks {
    set total [expr {$total + [clock_arrival [lindex $sink 0]]}]
  }
  puts [format "clock: %s delayed by %d pad buffers to a mean arrival of %.1f ps" $name $count [expr {$total / [llength $sinks] * 1e12}]]
}
