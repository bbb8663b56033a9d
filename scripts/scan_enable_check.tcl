# Scan enable reach

set odb $::env(SCAN_ENABLE_ODB)
set port_name $::env(SCAN_ENABLE_PORT)
puts "scan enable: $odb"
read_db $odb
set block [ord::get_db_block]
set port [$block findBTerm $port_name]
if {$port == "NULL" || [$port getNet] == "NULL"} {
  utl::error FLW 971 "scan enable: no connected port $port_name"
}

# Read the spare flip-flops, whose SE pins may be tied low
set spares [dict create]
if {[info exists ::env(SCAN_ENABLE_SPARES)] && $::env(SCAN_ENABLE_SPARES) ne ""} {
  set handle [open $::env(SCAN_ENABLE_SPARES)]
  gets $handle
  while {[gets $handle line] >= 0} {
    dict set spares [lindex [split $line \t] 0] 1
  }
  close $handle
  puts "scan enable: [dict size $spares] spare cells listed in $::env(SCAN_ENABLE_SPARES)"
}

# Tie one chain flip-flop's SE pin low, for the failing case with spares
if {[info exists ::env(SCAN_ENABLE_BREAK)] && $::env(SCAN_ENABLE_BREAK) eq "tie"} {
  set tie_net ""
  foreach inst [$block getInsts] {
    if {[dict exists $spares [$inst getName]] && [string match TIELO* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set tie_net [$iterm getNet]
        }
      }
      break
    }
  }
  foreach inst [$block getInsts] {
    set term [$inst findITerm SE]
    if {$term != "NULL" && [string match SDF* [[$inst getMaster] getName]] && ![dict exists $spares [$inst getName]]} {
      $tie_net setDoNotTouch 0
      $term disconnect
      $term connect $tie_net
      puts "scan enable: tied [$inst getName]/SE to [$tie_net getName]"
      break
    }
  }
} elseif {[info exists ::env(SCAN_ENABLE_BREAK)]} {
  # Put an inverter ahead of one scan flip-flop's SE pin, for the failing case
  set victim ""
  foreach inst [$block getInsts] {
    set term [$inst findITerm SE]
    if {$term != "NULL" && [$term getNet] != "NULL" && [string match SDF* [[$inst getMaster] getName]]
        && ![dict exists $spares [$inst getName]]} {
      set victim $term
      break
    }
  }
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] scan_enable_break]
  set net [odb::dbNet_create $block scan_enable_break_net]
  [$inverter findITerm A] connect [$victim getNet]
  $victim disconnect
  $victim connect $net
  [$inverter findITerm Y] connect $net
  puts "scan enable: put an inverter ahead of [[$victim getInst] getName]/SE"
}

# Follow each SE pin back to its driver, through buffers only
set checked 0
set tied {}
set failures {}
foreach inst [$block getInsts] {
  set term [$inst findITerm SE]
  if {$term == "NULL"} {
    continue
  }
  incr checked
  set net [$term getNet]

  # Count a listed spare's tied-low SE apart: its flip-flop is on no chain
  set driver_cell ""
  if {$net != "NULL"} {
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set driver_cell [[[$load getInst] getMaster] getName]
      }
    }
  }
  if {[string match TIELO* $driver_cell] && [dict exists $spares [$inst getName]]} {
    lappend tied [$inst getName]
    continue
  }
  set path {}
  set reached 0
  while {$net != "NULL" && [llength $path] < 64} {
    if {[$net getBTerms] != "" && [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port_name] >= 0} {
      set reached 1
      break
    }
    set driver ""
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set driver $load
      }
    }
    if {$driver == ""} {
      break
    }
    set master [[$driver getInst] getMaster]
    lappend path [[$driver getInst] getName]
    if {![string match BUF* [$master getName]] && ![string match HB* [$master getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {!$reached} {
    lappend failures "[$inst getName]/SE does not reach $port_name through buffers only (via [join $path {, }])"
  }
}

# Report
if {!$checked} {
  lappend failures "no SE pin was found"
}
foreach failure [lrange $failures 0 9] {
  puts "scan enable: FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 972 "scan enable: [llength $failures] of $checked SE pins fail"
}
if {[llength $tied]} {
  puts "scan enable: [llength $tied] SE pins tied low, on spare flip-flops outside the chains: [join [lrange $tied 0 4] {, }][expr {[llength $tied] > 5 ? ", ..." : ""}]"
}
puts "scan enable: PASS, all [expr {$checked - [llength $tied]}] other SE pins reach $port_name through buffers only"
