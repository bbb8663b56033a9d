# Daroca-ISP flow settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow
DESIGN_JSON ?= $(PROJECT_DIR)/design.json

ifeq ($(wildcard $(DESIGN_JSON)),)
  $(error $(DESIGN_JSON) not found, so the RTL file list is unknown)
endif

# Design
export DESIGN_NAME := $(shell python3 $(FLOW_DIR)/design_files.py $(DESIGN_JSON) top)
export DESIGN_NICKNAME = daroca_isp
export PLATFORM = asap7
export VERILOG_FILES := $(shell python3 $(FLOW_DIR)/design_files.py $(DESIGN_JSON) files $(PROJECT_DIR))
export VERILOG_INCLUDE_DIRS := $(shell python3 $(FLOW_DIR)/design_files.py $(DESIGN_JSON) inc $(PROJECT_DIR))
export VERILOG_DEFINES := $(shell python3 $(FLOW_DIR)/design_files.py $(DESIGN_JSON) defines)
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export DAROCA_SDC = $(SDC_FILE)
export FUNC_SDC = $(PROJECT_DIR)/constraints/func.sdc

# Macros
MACRO_NAMES = fakeram7_2048x39 fakeram7_256x32 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# Libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Floorplan
export FLOORPLAN_UTILIZATION = 54
export FLOORPLAN_ASPECT = 1.25
export FLOORPLAN_MARGIN = 2.16
# Fixed outline, from the frozen RTL at the starting utilization and aspect
include $(FLOW_DIR)/outline.mk
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_use.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl
export SCAN_ENABLE_PORT = scan_en

# Macro placement
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROW_ORDER = u_column_gain.u_table_* u_defect_fix.u_line_window.u_line* u_demosaic.u_line_window.u_line*
export MACRO_PAIR_ORIENTATION = R180 MX
export MACRO_PIN_CHANNEL = 10
export MACRO_ROWS_HALO_X = 4
export MACRO_ROWS_HALO_Y = 2
export MACRO_STACK_GAP = 1.08
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export TAP_ROW_MIN_WIDTH = 14

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/buffer_reach.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/global_connect.tcl

# Scan chains, stitched by location after global placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = clk_rx 4 pclk 1 clk_core 11
export SCAN_SYNC_FIRST_STAGE = stage1
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_L
export SCAN_ENABLE_FANOUT = 24

# Clock tree: an own clk_core trunk with a tap for each clock gate and the
# ungated branch, trees below the taps, SRAM clock pins on their branches
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export CLOCK_TRUNK_PORT = clk_core
export CLOCK_OTHER_PORTS = clk_rx pclk
export CLOCK_TRUNK_BUFFER = BUFx12f_ASAP7_75t_SL
export CLOCK_TRUNK_SPACING = 100
export CLOCK_TRUNK_NDR_SPACING = M1:M3 *1 M4:M7 *2 M8:Pad *1
export CLOCK_TRUNK_NDR_WIDTH = *1
export CLOCK_TAP_BUFFER = BUFx12f_ASAP7_75t_SL
export CLOCK_TAP_REACH = 15
export CLOCK_PAD_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_SRAM_BUFFER = BUFx8_ASAP7_75t_SL
export CLOCK_BALANCE_TOLERANCE = 8
export CLOCK_ZONE_MIN_SINKS = 1
# A leaf clock buffer whose registers lie farther than this (um) moves to
# their median (flow/clock_leaf.tcl)
export CLOCK_LEAF_REACH = 40
export CLOCK_TREE_ARGS = -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -root_buf BUFx12f_ASAP7_75t_SL \
	-distance_between_buffers 40 -sink_clustering_max_diameter 30 -balance_levels
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock_finish.tcl
export HOLD_SLACK_MARGIN = 20

# Routing, with the clock above the leaves on M5 to M7
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER = M7
# Slew margin (percent) of the repair after global routing (flow/route_margin.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_margin.tcl
export ROUTE_SLEW_MARGIN = 10
# The kit's technology LEF has no antenna rules, and the check alone took 13 minutes
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl

# A speed grade's settings, over the base's
ifneq ($(FLOW_GRADE),)
  include $(FLOW_DIR)/grade_$(FLOW_GRADE).mk
endif
