# Views: one corner of the routed block

set views_start [clock seconds]
proc views_elapsed {} {
  return "[expr {[clock seconds] - $::views_start}] s"
}

# Kit library list of each corner
set corner_libraries {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}

proc corner_library_files {corner} {
  global corner_libraries
  if {![dict exists $corner_libraries $corner]} {
    utl::error FLW 1001 "views: unknown corner $corner"
  }
  return [concat $::env([dict get $corner_libraries $corner]) $::env(ADDITIONAL_LIBS)]
}

# Read the corner's Liberty, with the clock gates passing the clock in shift
source [file join [file dirname [file normalize [info script]]] .. .. flow gate_liberty.tcl]

proc read_corner_liberty {corner} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  set fixed 0
  foreach library [corner_library_files $corner] {
    incr fixed [read_gate_liberty $library $::env(VIEWS_WORK)/liberty]
  }
  if {!$fixed} {
    utl::error FLW 1002 "views: no clock gate condition found in the $corner libraries"
  }
  puts "views: $corner Liberty read, $fixed clock gate conditions dropped"
}

# Load the corner, the routed database and the corner's parasitics
proc load_corner {corner} {
  read_corner_liberty $corner
  read_db $::env(VIEWS_ODB)
  read_spef $::env(VIEWS_DIR)/daroca_isp_$corner.spef
  puts "views: $::env(VIEWS_ODB) read with daroca_isp_$corner.spef"
}
