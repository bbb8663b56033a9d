# Views: abstract, netlists and macro list

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [file normalize [info script]]] corner.tcl]

set views $::env(VIEWS_DIR)
set lef $views/daroca_isp.lef
set supply_layer $::env(VIEWS_SUPPLY_LAYER)

# Load the routed database, with the slow corner to tell physical-only cells apart
puts "views: abstract and netlists from $::env(VIEWS_ODB)"
read_corner_liberty SS
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write the abstract with every occupied layer obstructed over the whole outline
set bloated $::env(VIEWS_WORK)/daroca_isp_bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated

# Collect the supply layer's shapes that are not supply pins
set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set kept {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] != $supply_layer} {
        continue
      }
      set shape [list $supply_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$shape ni $pin_boxes} {
        lappend kept [format "     RECT  %g %g %g %g ;" {*}[lmap value [lrange $shape 1 end] {expr {$value / double($dbu)}}]]
      }
    }
  }
}

# Replace the full obstruction on the supply layer, which would cover the
# supply pins, with the layer's other shapes
set handle [open $bloated]
set text [read $handle]
close $handle
set replacement [expr {[llength $kept] ? "    LAYER $supply_layer ;\n[join $kept \n]\n" : ""}]
set count [regsub "\n    LAYER $supply_layer ;\n     RECT \[^\n\]*\n" $text "\n$replacement" text]
if {$count != 1} {
  utl::error FLW 1013 "views: no full obstruction on $supply_layer in the bloated abstract"
}
set handle [open $lef w]
puts -nonewline $handle $text
close $handle
puts "views: wrote $lef, [llength $kept] other $supply_layer shapes kept as obstructions"

# Write the netlists, with and without physical-only cells
set physical_only [find_physical_only_masters]
write_verilog -remove_cells $physical_only $views/daroca_isp.v
write_verilog -include_pwr_gnd $views/daroca_isp_pg.v
puts "views: wrote daroca_isp.v without [llength $physical_only] physical-only masters, and daroca_isp_pg.v with supplies and every cell"

# List the macro masters and their instances
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr macros [$master getName]
  }
}
set handle [open $::env(VIEWS_WORK)/macros.tsv w]
dict for {master count} $macros {
  puts $handle "$master\t$count"
}
close $handle
puts "views: [dict size $macros] macro masters, [tcl::mathop::+ {*}[dict values $macros]] instances, session [views_elapsed]"
