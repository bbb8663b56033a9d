# Timing repair after the clock tree

# Read the constraints again so that the port budgets count from the built
# tree's mean arrival, then repair with the propagated clocks.
set ::clock_tree_built 1
source $::env(DAROCA_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
