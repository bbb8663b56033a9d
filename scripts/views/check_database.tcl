# Views check: ports, outline and macros of the routed database

source [file join [file dirname [file normalize [info script]]] corner.tcl]

set work $::env(VIEWS_WORK)
puts "views check: database $::env(VIEWS_ODB)"
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc microns {value} {
  global dbu
  return [format %g [expr {$value / $dbu}]]
}

# Outline
set die [$block getDieArea]
set handle [open $work/outline.tsv w]
puts $handle [join [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {microns $value}] \t]
close $handle

# Every pin shape of every port, with the count of cell pins on its net
set handle [open $work/ports.tsv w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set cell_pins [expr {$net == "NULL" ? 0 : [llength [$net getITerms]]}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $handle [join [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] $cell_pins [[$box getTechLayer] getName] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] \t]
    }
  }
}
close $handle

# Macro masters and their instances
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict incr macros [[$inst getMaster] getName]
  }
}
set handle [open $work/macros.tsv w]
dict for {master count} $macros {
  puts $handle "$master\t$count"
}
close $handle

# Nominal voltage and temperature of each corner's cells
set handle [open $work/corners.tsv w]
foreach corner $::env(VIEWS_CORNERS) {
  set library [lindex [lsearch -all -inline -glob [corner_library_files $corner] *_SEQ_*.lib] 0]
  set file [open $library]
  set text [read $file]
  close $file
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage] || ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text -> temperature]} {
    utl::error FLW 1014 "views check: no nominal voltage or temperature in $library"
  }
  puts $handle "$corner\t$voltage\t$temperature"
}
close $handle
puts "views check: [llength [$block getBTerms]] ports, [dict size $macros] macro masters"
