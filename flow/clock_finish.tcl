# Clock tree completion

set clock_flow_dir [file dirname [file normalize [info script]]]

# Hang the SRAM clock pins on their branches, then balance the branches
source $clock_flow_dir/sram_clocks.tcl
detailed_placement
# Move inner tree buffers to their loads (a grade's setting), then balance the branches
source $clock_flow_dir/clock_inner.tcl
source $clock_flow_dir/clock_balance.tcl

# Move long leaf nets' buffers to their registers, for the clock pin slew bar
source $clock_flow_dir/clock_leaf.tcl

# Repair timing against the built tree
source $clock_flow_dir/post_cts.tcl
