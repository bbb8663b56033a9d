# ECO 2 routing of the changed nets, every other net held

# Read the changed design from its DEF
# The database itself crashes the router once nets are made special.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_ROUTE_DEF)
set block [ord::get_db_block]
source $::env(ECO_ROUTE_REQUEST)

# Give each branch a net of its own, from the old pin to the new ones
# Instances are found by their names without escapes, which DEF and the
# database write differently.
set plain_names [dict create]
foreach inst [$block getInsts] {
  dict set plain_names [string map {\\ {}} [$inst getName]] $inst
}
set index 0
set routed $reroute
foreach branch $branches {
  lassign $branch name anchor members
  set net [odb::dbNet_create $block eco2_branch_$index]
  foreach pin [concat [list $anchor] $members] {
    set iterm [[dict get $plain_names [string map {\\ {}} [lindex $pin 0]]] findITerm [lindex $pin 1]]
    $iterm disconnect
    $iterm connect $net
  }
  lappend routed eco2_branch_$index
  incr index
}

# Hold every other net: its wiring becomes special wiring, which the
# router keeps and routes around
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set box [$shape getBox]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set origin_box [$via getBBox]
          odb::dbSBox_create $special $via [expr {[$box xMin] - [$origin_box xMin]}] \
            [expr {[$box yMin] - [$origin_box yMin]}] NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}
set held 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [lsearch -exact $routed [$net getName]] >= 0} {
    continue
  }
  hold_net $net
  incr held
}
foreach name $reroute {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco route: $held nets held, [llength $reroute] routed whole and [llength $branches] branches"

# Keep the routes off the places where an earlier splice broke a rule
set units [$block getDbUnitsPerMicron]
foreach keepout $keepouts {
  lassign $keepout layer x1 y1 x2 y2
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]
}
puts "eco route: [llength $keepouts] keep-outs"

# Route below the held layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_ROUTE_TOP) -clock $::env(MIN_ROUTING_LAYER)-$::env(ECO_ROUTE_TOP)
global_route -verbose
detailed_route -output_drc $::env(ECO_ROUTE_DRC) -verbose 1 -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)

# Stop on any violation, naming the routed nets that have one
set handle [open $::env(ECO_ROUTE_DRC)]
set report [read $handle]
close $handle
set violations [llength [regexp -all -inline -line {^\s*violation type} $report]]
if {$violations} {
  set offenders {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
    if {[lsearch -exact $routed $name] >= 0 && [lsearch -exact $offenders $name] < 0} {
      lappend offenders $name
    }
  }
  set handle [open $::env(ECO_ROUTE_OUTPUT).violations w]
  puts $handle $offenders
  close $handle
  utl::error FLW 985 "eco route: $violations violations left on [join $offenders {, }], in $::env(ECO_ROUTE_DRC)"
}

# Write each routed net's wiring as paths for the splice
# The paths are read back from a DEF of the routed design: each statement
# becomes a path of points, vias and patches.
set routed_def [file rootname $::env(ECO_ROUTE_OUTPUT)].def
write_def $routed_def
proc def_paths {text} {
  set paths {}
  set path {}
  set tokens [regexp -all -inline {\S+} $text]
  set count [llength $tokens]
  for {set index 0} {$index < $count} {incr index} {
    set token [lindex $tokens $index]
    switch -- $token {
      + {
        incr index
        set keyword [lindex $tokens $index]
        if {$keyword in {ROUTED FIXED COVER NOSHIELD}} {
          if {[llength $path]} {
            lappend paths $path
          }
          incr index
          set path [list [lindex $tokens $index] $keyword]
        } elseif {[llength $path]} {
          lappend paths $path
          set path {}
        }
      }
      NEW {
        if {[llength $path]} {
          lappend paths $path
        }
        incr index
        set path [list [lindex $tokens $index] [lindex $path 1]]
      }
      ( {
        set values {}
        while {[set value [lindex $tokens [incr index]]] ne ")"} {
          lappend values $value
        }
        lassign $values x y extension
        if {$x eq "*"} {
          set x [lindex $::last_point 0]
        }
        if {$y eq "*"} {
          set y [lindex $::last_point 1]
        }
        set ::last_point [list $x $y]
        if {$extension eq ""} {
          lappend path [list point $x $y]
        } else {
          lappend path [list point_ext $x $y $extension]
        }
      }
      RECT {
        incr index
        lappend path [list rect {*}[lrange $tokens [expr {$index + 1}] [expr {$index + 4}]]]
        incr index 5
      }
      MASK - TAPERRULE - STYLE {
        incr index
      }
      TAPER - VIRTUAL - ; {
      }
      default {
        if {[llength $path]} {
          set kind [expr {[[ord::get_db_tech] findVia $token] ne "NULL" ? "tech_via" : "via"}]
          lappend path [list $kind $token]
        }
      }
    }
  }
  if {[llength $path]} {
    lappend paths $path
  }
  return $paths
}
set routes [dict create]
set handle [open $routed_def]
set in_nets 0
set current ""
while {[gets $handle line] >= 0} {
  if {!$in_nets} {
    set in_nets [string match "NETS *" $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  if {$current eq "" && [regexp {^\s*-\s+(\S+)} $line -> name] && [lsearch -exact $routed $name] >= 0} {
    set current $name
    set text ""
  }
  if {$current ne ""} {
    append text " " [regsub {^\s*-\s+\S+} $line ""]
    if {[regexp {;\s*$} $line]} {
      set start [string first "+ ROUTED" $text]
      dict set routes $current [expr {$start < 0 ? {} : [def_paths [string range $text $start end]]}]
      set current ""
    }
  }
}
close $handle
foreach name $routed {
  if {![dict exists $routes $name] || ![llength [dict get $routes $name]]} {
    utl::error FLW 986 "eco route: $name has no wiring"
  }
  set layers [lsort -unique [lmap path [dict get $routes $name] {lindex $path 0}]]
  puts "eco route: $name on [join $layers {, }], [llength [dict get $routes $name]] paths"
}
set handle [open $::env(ECO_ROUTE_OUTPUT) w]
puts $handle [list set routes $routes]
close $handle
