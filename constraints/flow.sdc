# Daroca-ISP flow constraints
#
# Function mode with scan_en left free, so that timing repair in the flow also
# sees the shift paths from each scan flip-flop's output to the next one's
# scan input. Sign-off reads func.sdc and shift.sdc, which hold scan_en by
# case analysis.
set ::flow_scan_en_free 1
# The flow copies this file into its results, so func.sdc is found by the path
# that the flow settings export.
source $::env(FUNC_SDC)
