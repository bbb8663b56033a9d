# Clock tree queries

proc clock_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc clock_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc clock_is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc clock_lib_cell {master} {
  return [lindex [get_lib_cells -quiet */[$master getName]] 0]
}

proc clock_is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set name [$master getName]
  if {![info exists ::clock_buffer_masters($name)]} {
    set cell [clock_lib_cell $master]
    set ::clock_buffer_masters($name) [expr {$cell != "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return $::clock_buffer_masters($name)
}

proc clock_is_macro_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock] || ![$iterm isInputSignal]} {
    return 0
  }
  set lib_pin [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
  return [expr {$lib_pin != "" && [get_property $lib_pin is_clock]}]
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Every sink below a net as {iterm gate}, where gate is the nearest clock gate above it or empty
proc clock_sinks {net {gate ""}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[clock_is_buffer $inst]} {
      set next [[clock_output $inst] getNet]
      if {$next != "NULL"} {
        lappend found {*}[clock_sinks $next $gate]
      }
    } elseif {[clock_is_gate $inst] && [[$iterm getMTerm] getName] == "CLK"} {
      set next [[$inst findITerm GCLK] getNet]
      if {$next != "NULL"} {
        lappend found {*}[clock_sinks $next [$inst getName]]
      }
    } else {
      lappend found [list $iterm $gate]
    }
  }
  return $found
}

# The clock buffers below a net, without the tree builder's dummy loads
proc clock_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [clock_is_buffer $inst]} {
      set next [[clock_output $inst] getNet]
      if {$next != "NULL"} {
        lappend found $inst {*}[clock_buffers $next]
      }
    }
  }
  return $found
}

# Latest rising clock arrival at a pin, in seconds
proc clock_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path == "NULL" || $path == ""} {
    return ""
  }
  return [$path arrival]
}

# Free cell area in bins over the rows, so that new clock cells go where the
# legalizer will not push them far away from their nets
proc clock_free_area {} {
  set block [ord::get_db_block]
  set bin [expr {5 * [$block getDbUnitsPerMicron]}]
  set core [$block getCoreArea]
  set ::clock_bin $bin
  set ::clock_bin_origin [list [$core xMin] [$core yMin]]
  array unset ::clock_free
  foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $bin} {
      set key [expr {($x - [$core xMin]) / $bin}],[expr {([$box yMin] - [$core yMin]) / $bin}]
      set width [expr {min($bin, [$box xMax] - $x)}]
      set ::clock_free($key) [expr {([info exists ::clock_free($key)] ? $::clock_free($key) : 0) + 0.8 * $width * ([$box yMax] - [$box yMin])}]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set key [clock_bin_key [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[info exists ::clock_free($key)]} {
      set ::clock_free($key) [expr {$::clock_free($key) - double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    }
  }
}

proc clock_bin_key {x y} {
  lassign $::clock_bin_origin left bottom
  return [expr {($x - $left) / $::clock_bin}],[expr {($y - $bottom) / $::clock_bin}]
}

# The centre of the nearest bin with room for a cell, taking the room
proc clock_free_point {x y area} {
  if {![info exists ::clock_bin]} {
    clock_free_area
  }
  lassign $::clock_bin_origin left bottom
  lassign [split [clock_bin_key $x $y] ,] column row
  for {set reach 0} {$reach < 80} {incr reach} {
    set best ""
    for {set dx -$reach} {$dx <= $reach} {incr dx} {
      foreach dy [lsort -unique [list [expr {$reach - abs($dx)}] [expr {abs($dx) - $reach}]]] {
        set key [expr {$column + $dx}],[expr {$row + $dy}]
        if {[info exists ::clock_free($key)] && $::clock_free($key) >= $area} {
          set best $key
          break
        }
      }
      if {$best != ""} {
        break
      }
    }
    if {$best != ""} {
      set ::clock_free($best) [expr {$::clock_free($best) - $area}]
      lassign [split $best ,] column row
      if {$reach == 0} {
        return [list $x $y]
      }
      return [list [expr {$left + $column * $::clock_bin + $::clock_bin / 2}] [expr {$bottom + $row * $::clock_bin + $::clock_bin / 2}]]
    }
  }
  return [list $x $y]
}

# Place a cell in the nearest room, on a row
proc clock_place {inst x y} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  lassign [clock_free_point $x $y [expr {double([$master getWidth]) * [$master getHeight]}]] x y
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {round(double($y) / $row_height) * $row_height}]
  $inst setPlacementStatus PLACED
}

# Place a buffer with its input and output on the given nets
proc clock_place_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  clock_place $buffer $x $y
  [clock_input $buffer] connect $input
  [clock_output $buffer] connect $output
  return $buffer
}

proc clock_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}
