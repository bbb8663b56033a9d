# Spare cells

# Clusters of spare cells for metal-only changes, placed after global
# placement and locked. Seeds lie on a square grid of SPARE_PITCH (um) over
# the core; each moves to the nearest row, and seeds with no row within half a
# pitch (over a macro) are dropped. Clusters are then added at the row point
# farthest from any cluster until every sampled row point lies within
# SPARE_REACH (um) of one. Each cluster holds the cells of SPARE_MIX, with
# every input on the cluster's own tie cell and every output open.
if {![info exists ::env(SPARE_REACH)] || $::env(SPARE_REACH) eq ""} {
  return
}
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set reach [expr {$::env(SPARE_REACH) * $units}]
set pitch [expr {$::env(SPARE_PITCH) * $units}]

# Collect the rows and sample points along them
# Row points are taken every SPARE_SAMPLE um along every row whose index is a
# multiple of that distance in rows. Rows exist only outside the macros and
# their halos.
set rows {}
set points {}
set step [expr {round($::env(SPARE_SAMPLE) * $units)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  set height [$box dy]
  if {([$box yMin] / $height) % max(1, round(double($step) / $height))} {
    continue
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
    lappend points [list $x $y]
  }
}
puts [format "spare cells: %d rows, %d row points sampled every %s um" [llength $rows] [llength $points] $::env(SPARE_SAMPLE)]

proc nearest_point {x y points} {
  set best ""
  set best_distance inf
  foreach point $points {
    lassign $point px py
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $point
    }
  }
  return [list $best $best_distance]
}

# Seed the grid and move each seed to its nearest row point
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines [expr {int(ceil(double([$core dy]) / $pitch))}]
set column_pitch [expr {double([$core dx]) / $columns}]
set line_pitch [expr {double([$core dy]) / $lines}]
set clusters {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * $column_pitch}]
    set y [expr {[$core yMin] + ($line + 0.5) * $line_pitch}]
    lassign [nearest_point $x $y $points] point distance
    if {$distance <= $pitch / 2.0} {
      lappend clusters $point
    }
  }
}
set seeded [llength $clusters]

# Add clusters where row points are still out of reach
# Each row point keeps its distance to the nearest cluster so far.
set distances {}
foreach point $points {
  lassign $point px py
  lappend distances [lindex [nearest_point $px $py $clusters] 1]
}
while {1} {
  set farthest 0
  set farthest_index -1
  set index 0
  foreach distance $distances {
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_index $index
    }
    incr index
  }
  if {$farthest <= $reach} {
    break
  }
  set point [lindex $points $farthest_index]
  lappend clusters $point
  lassign $point cx cy
  set updated {}
  foreach other $points distance $distances {
    lassign $other px py
    lappend updated [expr {min($distance, hypot($px - $cx, $py - $cy))}]
  }
  set distances $updated
}
puts [format "spare cells: %d clusters, %d from the %d x %d grid at %s um and %d added, every row point within %.1f um (at most %s)" \
  [llength $clusters] $seeded $columns $lines $::env(SPARE_PITCH) [expr {[llength $clusters] - $seeded}] \
  [expr {$farthest / $units}] $::env(SPARE_REACH)]

# Find the row that holds a point and the free stretches of a row
# Locked cells (taps, end caps and spares placed so far) are obstacles.
proc row_at {x y rows} {
  foreach row $rows {
    lassign $row handle x_min x_max y_min y_max
    if {$y >= $y_min && $y < $y_max && $x >= $x_min && $x < $x_max} {
      return $row
    }
  }
  return ""
}

set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend fixed [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}

proc row_obstacles {fixed y_min y_max} {
  set obstacles {}
  foreach box $fixed {
    lassign $box x_low x_high y_low y_high
    if {$y_high > $y_min && $y_low < $y_max} {
      lappend obstacles [list $x_low $x_high]
    }
  }
  return $obstacles
}

# Place cells left to right from x on a row, skipping obstacles
# Returns the x after the last cell, or "" if the row ran out.
proc place_on_row {row x masters names obstacles} {
  lassign $row handle x_min x_max y_min y_max
  set site [[$handle getSite] getWidth]
  set x [expr {$x_min + int(ceil(double($x - $x_min) / $site)) * $site}]
  set placed {}
  foreach master $masters name $names {
    set width [$master getWidth]
    while {1} {
      if {$x + $width > $x_max} {
        return ""
      }
      set clash ""
      foreach obstacle $obstacles {
        lassign $obstacle o_min o_max
        if {$x < $o_max && $x + $width > $o_min} {
          set clash $o_max
          break
        }
      }
      if {$clash eq ""} {
        break
      }
      set x [expr {$x_min + int(ceil(double($clash - $x_min) / $site)) * $site}]
    }
    lappend placed [list $name $master $x]
    lappend obstacles [list $x [expr {$x + $width}]]
    set x [expr {$x + $width}]
  }
  return [list $x $placed]
}

# Split the mix into two rows of about equal width
set masters {}
foreach {name count} $::env(SPARE_MIX) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 961 "spare cells: no cell $name"
  }
  for {set copy 0} {$copy < $count} {incr copy} {
    lappend masters $master
  }
}
set tie [$db findMaster $::env(SPARE_TIE)]
if {$tie eq "NULL"} {
  utl::error FLW 962 "spare cells: no tie cell $::env(SPARE_TIE)"
}
set masters [concat [list $tie] $masters]
set total 0
foreach master $masters {
  incr total [$master getWidth]
}
set halves [list {} {}]
set half_width 0
foreach master $masters {
  set half [expr {$half_width < $total / 2 ? 0 : 1}]
  lset halves $half [concat [lindex $halves $half] [list $master]]
  if {$half == 0} {
    incr half_width [$master getWidth]
  }
}

# Place and tie each cluster
set list_path [file join $::env(RESULTS_DIR) spare_cells.txt]
set list_file [open $list_path w]
puts $list_file "instance\tcell\tcluster\tx_um\ty_um\torient"
set created 0
set cluster_index 0
foreach point $clusters {
  lassign $point cx cy
  set cluster [format "spare_%02d" $cluster_index]
  set row [row_at $cx $cy $rows]
  lassign $row handle x_min x_max y_min y_max

  # Use this row and the one above, or the one below where none is above
  set other [row_at $cx [expr {$y_max + 1}] $rows]
  if {$other eq ""} {
    set other [row_at $cx [expr {$y_min - 1}] $rows]
  }
  if {$row eq "" || $other eq ""} {
    utl::error FLW 964 "spare cells: no pair of rows at $cluster"
  }
  set cells {}
  set kinds [dict create]
  foreach half $halves target [list $row $other] {
    set names {}
    foreach master $half {
      regexp {^([A-Z]+[0-9]*)} [$master getName] -> kind
      set kind [string tolower $kind]
      dict incr kinds $kind
      lappend names ${cluster}_${kind}_[expr {[dict get $kinds $kind] - 1}]
    }
    set width 0
    foreach master $half {
      incr width [$master getWidth]
    }
    lassign $target target_handle target_min target_max target_y_min target_y_max
    set obstacles [row_obstacles $fixed $target_y_min $target_y_max]
    set start [expr {max($target_min, min($cx - $width / 2, $target_max - $width))}]
    set result [place_on_row $target $start $half $names $obstacles]
    if {$result eq ""} {
      utl::error FLW 963 "spare cells: no room for $cluster on the row at y [expr {$target_y_min / double($units)}]"
    }
    foreach cell [lindex $result 1] {
      lassign $cell name master x
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [[lindex $target 0] getOrient]
      $inst setLocation $x $target_y_min
      $inst setPlacementStatus LOCKED
      lappend cells $inst
      set box [$inst getBBox]
      lappend fixed [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }

  # Join the supplies now: global_connect leaves dont_touch cells alone
  global_connect

  # Tie every input to the cluster's tie cell
  set tie_inst [lindex $cells 0]
  set tie_net [odb::dbNet_create $block ${cluster}_tie]
  foreach iterm [$tie_inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
  foreach inst [lrange $cells 1 end] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
  }
  $tie_net setDoNotTouch 1
  foreach inst $cells {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
    lassign [$inst getLocation] x y
    puts $list_file [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] [[$inst getMaster] getName] $cluster \
      [expr {$x / double($units)}] [expr {$y / double($units)}] [$inst getOrient]]
    incr created
  }
  incr cluster_index
}
close $list_file
puts [format "spare cells: %d cells in %d clusters of %d, listed in %s" $created [llength $clusters] \
  [llength $masters] $list_path]
