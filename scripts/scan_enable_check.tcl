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

# Put an inverter ahead of one scan flip-flop's SE pin, for the failing case
if {[info exists ::env(SCAN_ENABLE_BREAK)]} {
  set victim ""
  foreach inst [$block getInsts] {
    set term [$inst findITerm SE]
    if {$term != "NULL" && [$term getNet] != "NULL" && [string match SDF* [[$inst getMaster] getName]]} {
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
set failures {}
foreach inst [$block getInsts] {
  set term [$inst findITerm SE]
  if {$term == "NULL"} {
    continue
  }
  incr checked
  set net [$term getNet]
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
puts "scan enable: PASS, all $checked SE pins reach $port_name through buffers only"
