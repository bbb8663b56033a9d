# SRAM clock pins

source [file join [file dirname [file normalize [info script]]] clock_procs.tcl]

# Hang each pin on the root of the nearest of its branches, through its own
# buffer beside that root. The balance step pads it to the registers' arrival.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(CLOCK_SRAM_BUFFER)]
set index 0
foreach entry $::clock_sram_pins {
  lassign $entry inst_name pin_name branches
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set point [clock_point $iterm]
  set source ""
  foreach net_name $branches {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver != "NULL"} {
      set root [clock_point $driver]
    } else {
      set box [[lindex [$net getBTerms] 0] getBBox]
      set root [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {$source == "" || [clock_distance $root $point] < [clock_distance $source_point $point]} {
      set source $net
      set source_point $root
    }
  }
  set output [clock_new_net clock_sram_net_$index]
  clock_place_buffer clock_sram_$index $master {*}$source_point $source $output
  $iterm connect $output
  puts "clock: $inst_name/$pin_name hangs on [$source getName]"
  incr index
}
