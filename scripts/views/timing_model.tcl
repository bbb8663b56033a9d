# Views: Liberty timing model at one corner

source [file join [file dirname [file normalize [info script]]] corner.tcl]

set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set name daroca_isp_${mode}_$corner
set constraints $::env(VIEWS_DIR)/$name.sdc
set model $::env(VIEWS_DIR)/$name.lib

# Load the corner alone, since with several loaded every view gets the slow clock-to-output
puts "views: $mode timing model at the $corner corner"
load_corner $corner

# Read the stand-alone constraints without the input drivers. write_timing_model
# counts the clock port's driving cell into every arc, and the chip times its own drivers.
set handle [open $constraints]
set drivers 0
set undriven {}
foreach line [split [read $handle] \n] {
  if {[regexp {^set_driving_cell\s} $line]} {
    incr drivers
  } else {
    lappend undriven $line
  }
}
close $handle
if {!$drivers} {
  utl::error FLW 1011 "views: $constraints sets no driving cell"
}
set undriven_sdc $::env(VIEWS_WORK)/${name}_undriven.sdc
set handle [open $undriven_sdc w]
puts $handle [join $undriven \n]
close $handle
read_sdc $undriven_sdc

# Write the model
write_timing_model -library_name $name -cell_name daroca_isp $model
puts "views: wrote $model, session [views_elapsed]"

# Turn the supply ports, which the model lists as inputs, into supply pins
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  switch [$bterm getSigType] {
    POWER { dict set supplies [$bterm getName] primary_power }
    GROUND { dict set supplies [$bterm getName] primary_ground }
  }
}
set handle [open $model]
set text [read $handle]
close $handle
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  utl::error FLW 1015 "views: no nominal voltage in $model"
}
set voltages {}
dict for {supply type} $supplies {
  set level [expr {$type == "primary_power" ? $voltage : 0}]
  append voltages "  voltage_map ($supply, $level);\n"
  set group "    pg_pin($supply) {\n      voltage_name : $supply;\n      pg_type : $type;\n    }\n"
  set pattern [format {    pin\("%s"\) \u007b\n[^\u007d]*\u007d\n} $supply]
  if {![regsub $pattern $text $group text]} {
    utl::error FLW 1016 "views: no pin $supply in $model"
  }
}
regsub {(\n  voltage_unit[^\n]*\n)} $text "\\1$voltages" text
set handle [open $model w]
puts -nonewline $handle $text
close $handle
puts "views: supply pins [dict keys $supplies] at $voltage V in $model"
