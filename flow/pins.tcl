# Pin placement

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Spread pins evenly along one edge stretch
proc spread_pins {names edge from to layer} {
  set count [llength $names]
  set step [expr {($to - $from) / max($count, 1)}]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    switch $edge {
      west { set location [list [expr {[$die xMin] / double($dbu)}] $position] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $position] }
      south { set location [list $position [expr {[$die yMin] / double($dbu)}]] }
      north { set location [list $position [expr {[$die yMax] / double($dbu)}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Silence the track snapping note for each pin
suppress_message PPL 70

# Find the floorplan regions
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set line_buffer [[ord::get_db] findMaster fakeram7_2048x39]
set row_macros 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] == $line_buffer} {
    incr row_macros
  }
}
set row_width [expr {$row_macros * [$line_buffer getWidth] / double($dbu) + $row_macros / 2 * $::env(MACRO_PIN_CHANNEL)}]
set column_edge [expr {$core_right - $row_width}]
set band_top [expr {$core_top - [$line_buffer getHeight] / double($dbu)}]
puts "pins: west column ends at $column_edge um, logic band ends at $band_top um"

# Put the core clock at the southwest corner
spread_pins [port_names {clk_core rst_core_n}] south $core_left [expr {$core_left + 4}] M5

# Spread the link along the west edge, clock in the middle
set data [port_names {link_data[*]}]
set flags [port_names {link_kchar[*]}]
set link_low [concat [lrange $data 0 63] [lrange $flags 0 7]]
set link_high [concat [lrange $flags 8 end] [lrange $data 64 end]]
set link [concat $link_low [port_names {clk_rx rst_rx_n link_valid}] $link_high]
spread_pins $link west [expr {$core_bottom + 8}] [expr {$core_top - 4}] M4

# Spread the video port along the band
set video [concat [port_names {vid_data[*]}] [port_names {vid_ready vid_valid vid_sof vid_eof vid_sol vid_eol}]]
spread_pins $video east [expr {$core_bottom + 4}] [expr {$band_top - 4}] M4

# Spread APB above the west column
set apb_in [port_names {psel penable pwrite paddr[*] pstrb[*] pprot[*] pwdata[*]}]
set apb_out [port_names {pready pslverr irq prdata[*]}]
set apb [concat $apb_in [port_names {pclk presetn}] $apb_out]
spread_pins $apb north [expr {$core_left + 2}] [expr {$column_edge - 2}] M5

# Spread the test ports along the south edge
set test [port_names {scan_mode scan_en scan_in[*] scan_out[*]}]
spread_pins $test south [expr {$core_left + 12}] [expr {$core_right - 4}] M5
