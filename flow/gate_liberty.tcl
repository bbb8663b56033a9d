# Clock gate Liberty for shift mode

# Read a library, or a copy without the clock gates' falling-arc condition.
# The ICG's falling arc carries a condition on ENA and SE, and with either held
# at 1 OpenSTA passes no rising edge, which leaves every register behind a gate
# unclocked in shift mode. Returns the number of conditions dropped.
proc read_gate_liberty {library folder args} {
  if {[file extension $library] == ".lib"} {
    set handle [open $library]
    set text [read $handle]
    close $handle
    set count [regsub -all {(timing_type : combinational_fall;)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count} {
      file mkdir $folder
      set copy $folder/[file tail $library]
      set handle [open $copy.[pid] w]
      puts -nonewline $handle $text
      close $handle
      file rename -force $copy.[pid] $copy
      read_liberty {*}$args $copy
      return $count
    }
  }
  read_liberty {*}$args $library
  return 0
}
