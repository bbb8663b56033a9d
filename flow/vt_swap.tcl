# Hold repair on a routed block by threshold-voltage swap
#
# Every ASAP7 cell has an SLVT, an LVT and an RVT flavour whose LEF macros
# differ only in the threshold implant layer: size, pins and blockages are the
# same. Swapping a cell on a short path to a slower flavour therefore adds delay
# without moving a cell or touching a wire, and the routed layout, its
# extraction and its GDS stay valid. The flow's hold buffers are already RVT, so
# the swap works on the other cells of the path: scan port buffers, logic and,
# failing those, the launching register.

# The next slower flavour of a cell, or "" for an RVT cell or another kind
proc vt_slower {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base flavour]} {
    return ""
  }
  return $base[dict get {SL L L R} $flavour]
}

# The cells that drive the data path into an endpoint pin, launching register
# first, as timing instances. The walk goes back from the endpoint through the
# driver of each net and, at a cell with several inputs, through the input with
# the least hold slack, and ends at a port or a register. (A path end's list of
# points crashed OpenSTA here.)
proc vt_path_drivers {endpoint} {
  set drivers {}
  set pin $endpoint
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$pin net]
    if {$net eq "NULL"} {
      break
    }
    set driver ""
    foreach other [get_pins -of_objects $net] {
      if {[$other is_driver]} {
        set driver $other
        break
      }
    }
    if {$driver eq "" || [$driver is_top_level_port]} {
      break
    }
    set inst [$driver instance]
    if {$inst in $drivers} {
      break
    }
    set drivers [linsert $drivers 0 $inst]
    if {[vt_is_register $inst]} {
      break
    }
    set next ""
    set least ""
    foreach input [get_pins -of_objects $inst -filter "direction == input"] {
      set slack [get_property $input slack_min]
      if {$slack ne "" && ($least eq "" || $slack < $least)} {
        set least $slack
        set next $input
      }
    }
    if {$next eq ""} {
      break
    }
    set pin $next
  }
  return $drivers
}

proc vt_is_register {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[[sta::sta_to_db_inst $inst] getMaster] getName]]
}

# A driver may be swapped when it is a standard cell with a slower flavour,
# drives no clock pin and no protected net, and has setup slack to spare on
# every output in this mode
proc vt_may_swap {inst protected setup_bound} {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {[$master isBlock] || [vt_slower [$master getName]] eq ""} {
    return 0
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getName] in $protected || [$net getSigType] eq "CLOCK"} {
      return 0
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $setup_bound} {
      return 0
    }
  }
  return 1
}

# List the ends with less hold slack than a bound, or with the start of each
# end's worst path as {end start} pairs
# One corner at a time: a path end found over both corners crashed OpenSTA on
# reading its endpoint.
proc hold_endpoints {bound {with_start 0}} {
  set endpoints {}
  set found {}
  foreach scene [get_scenes *] {
    foreach path_end [find_timing_paths -path_delay min -slack_max $bound \
      -group_path_count 100000 -endpoint_path_count 1 -scenes $scene] {
      set endpoint [get_property $path_end endpoint]
      if {$endpoint ni $endpoints} {
        lappend endpoints $endpoint
        lappend found [list $endpoint [get_property $path_end startpoint]]
      }
    }
  }
  return [expr {$with_start ? $found : $endpoints}]
}

# Swap cells on every path under the margin until none is left or no cell can
# be swapped. Logic comes first; a launching register is swapped only on a path
# that has no other cell to swap. Returns the number of swaps.
proc vt_swap_hold {margin protected setup_bound {rounds 4}} {
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set endpoints [hold_endpoints $margin]
    if {![llength $endpoints]} {
      break
    }
    set chosen {}
    foreach endpoint $endpoints {
      set logic {}
      set registers {}
      foreach inst [vt_path_drivers $endpoint] {
        if {![vt_may_swap $inst $protected $setup_bound]} {
          continue
        }
        if {[vt_is_register $inst]} {
          lappend registers $inst
        } else {
          lappend logic $inst
        }
      }
      foreach inst [expr {[llength $logic] ? $logic : $registers}] {
        if {$inst ni $chosen} {
          lappend chosen $inst
        }
      }
    }
    puts "vt swap: round $round, [llength $endpoints] endpoints under $margin ps, [llength $chosen] cells to swap"
    if {![llength $chosen]} {
      break
    }
    foreach inst $chosen {
      set db_inst [sta::sta_to_db_inst $inst]
      set master [[$db_inst getMaster] getName]
      set slower [vt_slower $master]
      if {![replace_cell $inst $slower]} {
        utl::error FLW 982 "vt swap: [$db_inst getName] can't become $slower"
      }
      puts "vt swap: [$db_inst getName] $master -> $slower"
      incr swaps
    }
  }
  return $swaps
}
