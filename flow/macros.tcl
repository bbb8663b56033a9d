# Macro placement

proc macros_of {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master_name && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Place and fix one macro
proc place_fixed {name x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  # place_macro puts the pins on the routing tracks, mirrored copies too;
  # with setLocation at row multiples the router found no access point on
  # most line-buffer pins (DRT-0073).
  # It rounds to the nearest track, so step down where that leaves the core.
  set core_top [[$block getCoreArea] yMax]
  for {set step 0} {$step < 8} {incr step} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x [expr {$y - $step * 0.024}]] -orientation $orientation -allow_overlap
    if {[[$inst getBBox] yMax] <= $core_top} {
      break
    }
  }
  if {[[$inst getBBox] yMax] > $core_top} {
    utl::error FLW 913 "macros: $name cannot be put on track inside the core"
  }
  $inst setPlacementStatus FIRM
  set placed [$inst getLocation]
  puts [format "macros: %-45s %-5s at %8.3f %8.3f (asked %8.3f %8.3f)" $name $orientation \
    [expr {[lindex $placed 0] / double($dbu)}] [expr {[lindex $placed 1] / double($dbu)}] $x $y]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Collect the line buffers and gain tables in data-flow order
set line_buffer [[ord::get_db] findMaster fakeram7_2048x39]
set buffer_width [expr {[$line_buffer getWidth] / double($dbu)}]
set buffer_height [expr {[$line_buffer getHeight] / double($dbu)}]
set row {}
foreach pattern $::env(MACRO_ROW_ORDER) {
  lappend row {*}[macros_of fakeram7_2048x39 $pattern]
}
set all_buffers [macros_of fakeram7_2048x39 *]
if {[llength $row] != [llength $all_buffers] || [llength $row] % 2} {
  utl::error FLW 911 "macros: MACRO_ROW_ORDER matches [llength $row] of [llength $all_buffers] macros, or an odd number"
}

# Place the row as facing pairs flush with the north-east corner
set channel $::env(MACRO_PIN_CHANNEL)
lassign $::env(MACRO_PAIR_ORIENTATION) west_orientation east_orientation
set row_width [expr {[llength $row] * $buffer_width + [llength $row] / 2 * $channel}]
set x [expr {$core_right - $row_width}]
set y [expr {$core_top - $buffer_height}]
set column_width [expr {$x - $core_left}]
if {$column_width < $::env(TAP_ROW_MIN_WIDTH)} {
  utl::error FLW 912 "macros: the west column is $column_width um wide"
}
foreach {west east} $row {
  place_fixed $west $x $y $west_orientation
  set x [expr {$x + $buffer_width + $channel}]
  place_fixed $east $x $y $east_orientation
  set x [expr {$x + $buffer_width}]
}
set column_edge [expr {$core_right - $row_width}]
set band_height [expr {$y - $core_bottom}]
puts "macros: west column $column_width um wide, logic band $band_height um tall"

# Stack the FIFO macros at the west end of the band, pins west toward the deframer
set fifo [macros_of fakeregfile_128x64 *]
set fifo_master [[ord::get_db] findMaster fakeregfile_128x64]
set fifo_height [expr {[$fifo_master getHeight] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set y [expr {$core_bottom + round(($band_height - [llength $fifo] * ($fifo_height + $::env(MACRO_STACK_GAP))) / 2 / $row_height) * $row_height}]
# Stacked macros keep a gap, because a pin 48 nm above an abutting macro's
# M4 obstruction cannot be reached without a spacing error.
set stack_gap $::env(MACRO_STACK_GAP)
foreach name $fifo {
  place_fixed $name $column_edge $y R0
  set y [expr {$y + $fifo_height + $stack_gap}]
}

# Put the defect-list banks back to back under the defect line buffers
set banks [macros_of fakeram7_256x32 *]
set bank_master [[ord::get_db] findMaster fakeram7_256x32]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set defect_buffers [macros_of fakeram7_2048x39 u_defect_fix.*]
set first [[$block findInst [lindex $defect_buffers 0]] getBBox]
set last [[$block findInst [lindex $defect_buffers end]] getBBox]
set centre [expr {([$first xMin] + [$last xMax]) / 2.0 / $dbu}]
set stack [expr {([llength $banks] + 1) / 2}]
set y_start [expr {$core_bottom + round(($band_height - $stack * ($bank_height + $stack_gap)) / 2 / $row_height) * $row_height}]
set index 0
foreach name $banks {
  set column [expr {$index / $stack}]
  set y [expr {$y_start + ($index % $stack) * ($bank_height + $stack_gap)}]
  if {$column == 0} {
    place_fixed $name [expr {$centre - $bank_width}] $y R0
  } else {
    place_fixed $name $centre $y MY
  }
  incr index
}

# place_macro was allowed overlaps so that it could step a macro down: check them here
set placed_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend placed_macros $inst
  }
}
foreach a $placed_macros {
  set box_a [$a getBBox]
  foreach b $placed_macros {
    set box_b [$b getBBox]
    if {[$a getId] < [$b getId] && [$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] \
        && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
      utl::error FLW 914 "macros: [$a getName] overlaps [$b getName]"
    }
  }
}
