# Scan flip-flop replacement

# Swap each flip-flop for its scan twin, keeping its name. The reset_sync
# flip-flops have an asynchronous clear and no twin, so they are left alone.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]
if {$scan_enable == "NULL"} {
  utl::error FLW 901 "scan: no net $::env(SCAN_ENABLE_PORT)"
}
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFFHQN|DFFLQN)x(\d)_ASAP7_75t_} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set swapped 0
foreach inst $flops {
  regexp {^DFF([HL])QNx(\d)_} [[$inst getMaster] getName] -> edge drive
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_L]
  if {$twin == "NULL"} {
    utl::error FLW 902 "scan: no scan twin for [[$inst getMaster] getName]"
  }
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  # Reconnect, with SI looped to QN until the chains are stitched
  set scan_flop [odb::dbInst_create $block $twin $name]
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm SE] connect $scan_enable
  if {$output != "NULL"} {
    [$scan_flop findITerm QN] connect $output
    [$scan_flop findITerm SI] connect $output
  } else {
    [$scan_flop findITerm SI] connect $data
  }
  incr swapped
}
puts "scan: replaced $swapped flip-flops with scan flip-flops"
