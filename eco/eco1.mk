# ECO 1: ordered-set spacing check, revision 2

ECO1_DIR = build/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_DESIGN = $(ECO1_DIR)/design.json
ECO1_PATCHES = $(wildcard eco/eco1_rtl.patch eco/eco1_model.patch eco/eco1_bench.patch)
ECO1_RESULTS = $(FLOW_WORK)/results/asap7/daroca_isp/eco1
ECO1_LOGS = $(FLOW_WORK)/logs/asap7/daroca_isp/eco1
ECO1_REPORTS = $(FLOW_WORK)/reports/asap7/daroca_isp/eco1
ECO1_START = $(FLOW_RESULTS)/6_final.odb
ECO1_PATCH_JSON = $(ECO1_DIR)/patch/eco1_patch.json
ECO1_CORES ?= $(FLOW_CORES)
ECO1_ORFS = $(ORFS_LATE) FLOW_VARIANT=eco1 NUM_CORES=$(ECO1_CORES)

.PHONY: eco1 eco1-src eco1-synth eco1-patch eco1-layout eco1-timing eco1-finish eco1-bench

eco1: eco1-finish

# Copy the tracked sources, apply the patches and regenerate the bench cases
# The copy is built aside and synchronized by content, so that files whose
# content is unchanged keep their dates and later steps stay done.
eco1-src:
	@echo "eco: patched copy of the sources in $(ECO1_SRC)"
	@rm -rf $(ECO1_DIR)/src_new && mkdir -p $(ECO1_DIR)/src_new $(ECO1_SRC)
	git ls-files -z -- rtl model tb tests design.json | rsync -a --from0 --files-from=- ./ $(ECO1_DIR)/src_new/
	@for patch in $(ECO1_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -s -p1 -d $(ECO1_DIR)/src_new < $$patch || exit 1; \
	done
	cd $(ECO1_DIR)/src_new && $(PYTHON) tests/cases/gen_cases.py
	rsync -rc --delete $(ECO1_DIR)/src_new/ $(ECO1_SRC)/
	@rm -rf $(ECO1_DIR)/src_new
	$(PYTHON) eco/eco_design.py --copy $(ECO1_SRC) --output $(ECO1_DESIGN).new
	@cmp -s $(ECO1_DESIGN).new $(ECO1_DESIGN) || cp $(ECO1_DESIGN).new $(ECO1_DESIGN)

# Synthesize the patched RTL as the flow does, for the equivalence check
eco1-synth: eco1-src
	@echo "eco: synthesis of the patched RTL"
	@if [ ! -f $(ECO1_RESULTS)/1_2_yosys.v ] || [ -n "$$(find $(ECO1_SRC)/rtl -newer $(ECO1_RESULTS)/1_2_yosys.v)" ]; then \
		$(MAKE) $(ORFS_ARGS) DESIGN_JSON=$(abspath $(ECO1_DESIGN)) DONT_USE_CELLS='$(EARLY_DONT_USE)' \
			FLOW_VARIANT=eco1 NUM_CORES=$(ECO1_CORES) synth || exit 1; \
	fi

# Map the patch logic to the flow's cells
ECO1_LIBS = SEQ_LVT_SS_nldm_220123 SIMPLE_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 AO_RVT_SS_nldm_211120 \
	OA_RVT_SS_nldm_211120

eco1-patch: eco1-src
	@echo "eco: patch logic"
	@mkdir -p $(ECO1_DIR)/patch
	@for name in $(ECO1_LIBS); do \
		source=$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$$name.lib; \
		if [ -f $$source.gz ]; then zcat $$source.gz > $(ECO1_DIR)/patch/$$name.lib; else cp $$source $(ECO1_DIR)/patch/$$name.lib; fi; \
	done
	ECO_PATCH_DIR=$(ECO1_DIR)/patch ECO_RTL=$(ECO1_SRC)/rtl yosys -q -l $(ECO1_DIR)/patch/yosys.log -c eco/eco1_patch.tcl
	@grep -m1 "cells$$" $(ECO1_DIR)/patch/stat.txt

# Insert the patch into the base's routed database and route it
# New scan links get a hold buffer where the estimate leaves them under the
# flow's 20 ps margin.
ECO1_HOLD_BUFFER = BUFx2_ASAP7_75t_R

eco1-layout: eco1-patch eco1-synth
	@echo "eco: patch insertion, placement and routing on $(ECO1_START)"
	@test -f $(ECO1_START) || { echo "eco: no start database $(ECO1_START); run the base flow first"; exit 1; }
	@mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS) $(ECO1_REPORTS)
	$(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco1_insert.tcl RUN_LOG_NAME_STEM=5_eco1_insert \
		ECO_START=$(abspath $(ECO1_START)) ECO_OUTPUT=$(abspath $(ECO1_RESULTS))/5_eco1_route.odb \
		ECO_PATCH_JSON=$(abspath $(ECO1_PATCH_JSON)) ECO_CHAINS_IN=$(abspath $(FLOW_RESULTS))/scan_chains.txt \
		ECO_CHAINS_OUT=$(abspath $(ECO1_RESULTS))/scan_chains.txt ECO_FLOW_DIR=$(CURDIR)/flow \
		ECO_SYNTH_NETLIST=$(abspath $(ECO1_RESULTS))/1_2_yosys.v ECO_WORK=$(abspath $(ECO1_DIR))/work \
		ECO_SHIFT_SDC=$(CURDIR)/constraints/shift.sdc ECO_HOLD_BUFFER=$(ECO1_HOLD_BUFFER) \
		ECO_HOLD_MARGIN=$(HOLD_MARGIN_CTS) > /dev/null || { tail -20 $(ECO1_LOGS)/5_eco1_insert.log; exit 1; }
	@grep "^eco:" $(ECO1_LOGS)/5_eco1_insert.log

# Time the routed ECO in each mode, one session a mode, on the extracted layout
# The func session extracts and writes no database; the shift session reads its
# parasitics. Neither repairs: a repair after routing would refill every row.
ECO1_MODE_WORK = $(abspath $(FLOW_WORK))/eco1_mode_hold
ECO1_MODE = mkdir -p $(ECO1_MODE_WORK) && $(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mode_hold.tcl \
	MODE_WORK=$(ECO1_MODE_WORK) MODE_ROUTED=1 MODE_REPAIR=0 MODE_OUTPUT= \
	MODE_INPUT=$(abspath $(ECO1_RESULTS))/5_eco1_route.odb

eco1-timing: eco1-layout
	@echo "eco: timing of the routed ECO in both modes"
	$(ECO1_MODE) RUN_LOG_NAME_STEM=5_eco1_func MODE_NAME=func MODE_SDC=$(CURDIR)/constraints/func.sdc > /dev/null
	$(ECO1_MODE) RUN_LOG_NAME_STEM=5_eco1_shift MODE_NAME=shift MODE_SDC=$(CURDIR)/constraints/shift.sdc \
		MODE_SPEF=$(ECO1_MODE_WORK)/mode_hold_func.spef > /dev/null
	@grep -h "^mode hold\|^worst slack" $(ECO1_LOGS)/5_eco1_func.log $(ECO1_LOGS)/5_eco1_shift.log

# Finish as the flow does: final report, netlist and GDS
eco1-finish: eco1-timing
	@echo "eco: finishing"
	cp $(ECO1_RESULTS)/5_eco1_route.odb $(ECO1_RESULTS)/6_1_fill.odb
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	$(ECO1_ORFS) do-6_report do-gds
	@test -f $(ECO1_RESULTS)/6_final.gds || { echo "eco: no GDS"; exit 1; }
	@echo "eco: final database and GDS in $(ECO1_RESULTS)"
	@ln -sf ../base/2_1_floorplan.odb $(ECO1_RESULTS)/2_1_floorplan.odb

# ECO 1's views come from its database and its sign-off run
VIEWS_RESULTS = $(ECO1_RESULTS)
VIEWS_SIGNOFF = $(SIGNOFF_OUT)/eco1
VIEWS_FROZEN_START = $(ECO1_START)

# ECO 1's bench on the patched RTL, with ECO 1's sign-off configuration
eco1-bench: eco1-src
	@echo "make: ECO 1 lock, design and bench on the patched RTL"
	signoff run signoff/daroca_isp_eco1.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/eco1_bench

# Sign-off of the ECO and the own checks on its database and patched RTL
# The start floorplan of the figures is the base's, which the ECO keeps.
ECO1_CHECK_ARGS = FLOW_RESULTS=$(ECO1_RESULTS) SCAN_SIM_ODB=$(ECO1_RESULTS)/6_final.odb \
	SCAN_SIM_WORK=$(FLOW_WORK)/eco1_scan_sim SCAN_ENABLE_ODB=$(ECO1_RESULTS)/6_final.odb \
	CLOCK_REPORT_ODB=$(ECO1_RESULTS)/6_final.odb CLOCK_REPORT_STEM=eco1_clock_report \
	CLOCK_REGIONS=runs/eco-1-clock-regions.rst FIGURES_ODB=$(ECO1_RESULTS)/6_final.odb \
	VIEWS_RESULTS=$(ECO1_RESULTS) VIEWS_SIGNOFF=$(SIGNOFF_OUT)/eco1 VIEWS_DIR=build/views VIEWS_FROZEN_START=$(ECO1_START)
ECO1_RTL_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO1_DESIGN)'))['files']))" 2>/dev/null)

eco1-checks:
	@status=0; \
	echo "make: ECO 1 sign-off run, every group"; \
	signoff run signoff/daroca_isp_eco1.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/eco1 $(SIGNOFF_FLAGS) || status=1; \
	for target in scan-sim scan-sim-bad scan-enable-check scan-enable-check-bad clock-report figures figures-bad \
		views views-check views-check-bad; do \
		$(MAKE) -f flow/flow.mk -f flow/views.mk $$target $(ECO1_CHECK_ARGS) \
			CLOCK_REPORT_COMMIT=$$(git rev-parse --short HEAD) || { echo "make: ECO 1 $$target failed"; status=1; }; \
	done; \
	for target in xcheck xcheck-bad; do \
		$(MAKE) $$target RTL_FILES="$(ECO1_RTL_FILES)" XCHECK_DIR=$(ECO1_DIR)/xcheck || { echo "make: ECO 1 $$target failed"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "make: ECO 1 sign-off has failures"; exit 1; fi; \
	echo "make: ECO 1 sign-off and the own checks passed"
