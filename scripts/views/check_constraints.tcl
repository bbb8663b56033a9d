# Views check: read one stand-alone constraint file

source [file join [file dirname [file normalize [info script]]] corner.tcl]

set views $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)

# Link the netlist with the kit's LEF and the corner's Liberty
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_corner_liberty $corner
puts "views check: reading daroca_isp.v"
read_verilog $views/daroca_isp.v
link_design daroca_isp
puts "views check: read daroca_isp.v"

# Read the parasitics and the constraints, each between markers
puts "views check: reading daroca_isp_$corner.spef"
read_spef $views/daroca_isp_$corner.spef
puts "views check: read daroca_isp_$corner.spef"
puts "views check: reading daroca_isp_${mode}_$corner.sdc"
read_sdc $views/daroca_isp_${mode}_$corner.sdc
puts "views check: read daroca_isp_${mode}_$corner.sdc"

# Compare every port's slack with the project's constraints on the database
set handle [open $::env(VIEWS_TABLES)/port_slack_${mode}_$corner.tsv]
set expected [split [string trim [read $handle]] \n]
close $handle
set compared 0
foreach row $expected {
  lassign [split $row \t] port setup hold
  set ports [get_ports -quiet $port]
  if {![llength $ports]} {
    puts "views check: slack differs at $port, which is missing"
    continue
  }
  foreach want [list $setup $hold] side {max min} {
    set have [get_property [lindex $ports 0] slack_$side]
    incr compared
    if {$want eq $have} {
      continue
    }
    if {[catch {expr {abs($want - $have) < 0.01}} same] || !$same} {
      puts "views check: slack differs at $port, $side $have ps, $want ps with the project's constraints"
    }
  }
}
puts "views check: compared $compared port slacks of daroca_isp_${mode}_$corner.sdc"
