# Daroca-ISP 1.1 GHz grade settings

# Read after the base's settings by flow/flow.mk and flow/config.mk when
# FLOW_GRADE=1100. Only what differs from the base is set here.

# Period
export FUNC_SDC = $(PROJECT_DIR)/constraints/func_1100.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909

# Placement
# Timing-driven placement left line-buffer read buffers at the core's lower
# edge, 95 um from their nets (flow/buffer_reach.tcl)
export PLACE_BUFFER_REACH = 40

# Margins
# The repairs after the tree and after global routing aim 15 ps above the
# period: route 17 ended +0.6 ps after the tree and +8.8 ps at sign-off.
export SETUP_SLACK_MARGIN = 15
# Input ports in shift get 40 ps of extra hold margin after the tree, since
# route 17 missed scan_in[4] into u_apb_regs.geometry_width[10] by 5.5 ps at
# FF after routing with 20.
HOLD_PORT_MARGIN = 40

# Slew margin (percent) of the repair after global routing. Route 18's one
# slew miss, the input of place6096 at the end of 97 um of M3, read 261.8 ps
# on the placement estimate and 373.7 ps extracted (1.43 times); at 30% the
# repair's bar is 224 ps, which that ratio takes to 320 ps.
export ROUTE_SLEW_MARGIN = 30

# Clock tree: inner tree buffers with a load over 40 um away move to their
# loads (flow/clock_inner.tcl). On route 18, clkbuf_2_1__f of u_defect_fix's
# tree drove 11 leaf buffers 60 um away and set the domain's skew.
export CLOCK_INNER_REACH = 40

# Spare cells for metal-only changes (flow/spare_cells.tcl), after the scan
# chains are stitched. A 48 um grid keeps every row point within 35 um of a
# cluster; each cluster has two scan flip-flops of the design's own kind and
# two of each common gate but XOR2 and the buffer, all inputs on one tie cell.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/grade_global_place.tcl
export SPARE_REACH = 35
export SPARE_PITCH = 48
export SPARE_SAMPLE = 2
export SPARE_TIE = TIELOx1_ASAP7_75t_R
export SPARE_MIX = SDFHx1_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 2 \
	AOI22x1_ASAP7_75t_R 2 OAI22x1_ASAP7_75t_R 2 XOR2x1_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1
