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
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export DAROCA_SDC = $(SDC_FILE)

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
-include $(WORK_HOME)/outline.mk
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
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export TAP_ROW_MIN_WIDTH = 14

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/global_connect.tcl

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 20

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
