# Daroca-ISP flow constraints

# Function mode with scan_en left free, so that the flow's design repair also
# sees the scan enable tree, which is active in shift. Sign-off reads func.sdc
# and shift.sdc, which hold scan_en by case analysis.
set ::flow_scan_en_free 1
# The flow copies this file into its results, so func.sdc is found by the path
# that the flow settings export.
source $::env(FUNC_SDC)

# Scan links
# The library's SI hold check has no condition on SE, so the links are timed
# in func whatever scan_en is. No SI value is captured in func (every SE pin
# reaches scan_en through buffers only, make scan-enable-check), so the flow's
# func repairs leave the links to the shift repair after the clock tree.
# Sign-off reads func.sdc and still times them in func. Synthesis reads this
# file before the scan flip-flops are in, when no SI pin exists.
set scan_inputs [get_pins -quiet */SI]
if {[llength $scan_inputs]} {
  set_false_path -hold -to $scan_inputs
}
