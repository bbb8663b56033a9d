# Daroca-ISP flow constraints

source $::env(FUNC_SDC)

# Scan links
# The library's SI hold check has no condition on SE, so the links stay timed
# in func with scan_en held at 0. No SI value is captured in func (every SE pin
# reaches scan_en through buffers only, make scan-enable-check), so the flow's
# func repairs leave the links to the shift repair after the clock tree.
# Sign-off reads func.sdc and still times them in func. Synthesis reads this
# file before the scan flip-flops are in, when no SI pin exists.
set scan_inputs [get_pins -quiet */SI]
if {[llength $scan_inputs]} {
  set_false_path -hold -to $scan_inputs
}
