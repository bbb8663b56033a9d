# ECO 2: IDLE interrupt of the 1.1 GHz grade, revision 3

ECO2_DIR = build/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_DESIGN = $(ECO2_DIR)/design.json
ECO2_PATCHES = $(ECO1_PATCHES) eco/eco2_rtl.patch eco/eco2_model.patch $(wildcard eco/eco2_bench.patch)
ECO2_CONFIG = signoff/daroca_isp_1100_eco2.toml

.PHONY: eco2-src eco2-bench

# Copy the tracked sources, apply ECO 1's patches and then ECO 2's, and
# regenerate the bench cases
# The copy is built aside and synchronized by content, as for ECO 1. The
# design file carries the grade's clk_core period and constraints.
eco2-src:
	@echo "eco: patched copy of the sources in $(ECO2_SRC)"
	@rm -rf $(ECO2_DIR)/src_new && mkdir -p $(ECO2_DIR)/src_new $(ECO2_SRC)
	git ls-files -z -- rtl model tb tests design.json | rsync -a --from0 --files-from=- ./ $(ECO2_DIR)/src_new/
	@for patch in $(ECO2_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -s -p1 -d $(ECO2_DIR)/src_new < $$patch || exit 1; \
	done
	@test -f eco/eco2_bench.patch || echo "eco: no eco/eco2_bench.patch, so the copy keeps the bench of revision 2"
	cd $(ECO2_DIR)/src_new && $(PYTHON) tests/cases/gen_cases.py
	rsync -rc --delete $(ECO2_DIR)/src_new/ $(ECO2_SRC)/
	@rm -rf $(ECO2_DIR)/src_new
	$(PYTHON) eco/eco_design.py --copy $(ECO2_SRC) --clock clk_core=$(GRADE_PERIOD_NS) \
		--sdc constraints/func_$(GRADE).sdc --output $(ECO2_DESIGN).new
	@cmp -s $(ECO2_DESIGN).new $(ECO2_DESIGN) || cp $(ECO2_DESIGN).new $(ECO2_DESIGN)

# ECO 2's bench on revision 3 at the grade's clock, with ECO 2's configuration
eco2-bench: eco2-src
	@echo "make: ECO 2 lock, design and bench on revision 3 at the $(GRADE) grade's clock"
	signoff run $(ECO2_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/eco2_bench

# Metal-only change on the grade's routed database, with its spare cells
# ECO2_WORK is the grade's work folder; another can be given on the command
# line, as for a trial run of the grade.
ECO2_WORK ?= $(GRADE_WORK)
ECO2_START = $(ECO2_WORK)/results/asap7/daroca_isp/grade_$(GRADE)/6_final.odb
ECO2_RESULTS = $(ECO2_WORK)/results/asap7/daroca_isp/eco2
ECO2_LOGS = $(ECO2_WORK)/logs/asap7/daroca_isp/eco2
ECO2_REPORTS = $(ECO2_WORK)/reports/asap7/daroca_isp/eco2
ECO2_PATCH_DIR = $(ECO2_DIR)/patch
ECO2_PATCH_JSON = $(ECO2_PATCH_DIR)/eco2_patch.json
ECO2_CORES ?= $(FLOW_CORES)
ECO2_ORFS_ARGS = --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	DESIGN_JSON=$(abspath $(ECO2_DESIGN)) WORK_HOME=$(abspath $(ECO2_WORK)) \
	FLOW_VARIANT=eco2 FLOW_GRADE=$(GRADE) NUM_CORES=$(ECO2_CORES)
ECO2_ORFS = $(MAKE) $(ECO2_ORFS_ARGS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: eco2 eco2-synth eco2-patch eco2-layout eco2-timing eco2-finish

eco2: eco2-finish

# Synthesize revision 3 as the grade's flow does, for the equivalence check
eco2-synth: eco2-src
	@echo "eco: synthesis of revision 3 in $(ECO2_WORK)"
	@if [ ! -f $(ECO2_RESULTS)/1_2_yosys.v ] || [ -n "$$(find $(ECO2_SRC)/rtl -newer $(ECO2_RESULTS)/1_2_yosys.v)" ]; then \
		$(MAKE) $(ECO2_ORFS_ARGS) DONT_USE_CELLS='$(EARLY_DONT_USE)' synth || exit 1; \
	fi

# Check the hand-mapped patch against its function and write it for the
# insertion
ECO2_LIBS = SEQ_LVT_SS_nldm_220123 SIMPLE_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 AO_RVT_SS_nldm_211120 \
	OA_RVT_SS_nldm_211120

eco2-patch:
	@echo "eco: patch logic on the spare kinds"
	@mkdir -p $(ECO2_PATCH_DIR)
	@if [ -f $(ECO2_PATCH_JSON) ] && [ $(ECO2_PATCH_JSON) -nt eco/eco2_patch.sv ] && [ $(ECO2_PATCH_JSON) -nt eco/eco2_patch.tcl ]; then \
		echo "eco: $(ECO2_PATCH_JSON) is newer than the patch sources"; \
	else \
		for name in $(ECO2_LIBS); do \
			source=$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$$name.lib; \
			if [ -f $$source.gz ]; then zcat $$source.gz > $(ECO2_PATCH_DIR)/$$name.lib; else cp $$source $(ECO2_PATCH_DIR)/$$name.lib; fi; \
		done; \
		ECO_PATCH_DIR=$(ECO2_PATCH_DIR) yosys -q -l $(ECO2_PATCH_DIR)/yosys.log -c eco/eco2_patch.tcl || exit 1; \
	fi
	@grep -m1 "cells$$" $(ECO2_PATCH_DIR)/stat.txt

# Connect the spares in the grade's routed database and route what changed
# Routing stays on M5 and below, so that no wire or via on the layers above
# it moves.
ECO2_HELD_LAYERS = V5 M6 V6 M7 V7 M8 V8 M9
ECO2_ROUTE_TOP = M5
# A few dozen nets route clean in three iterations; more only repeat what the
# held wiring makes unfixable
ECO2_ROUTE_ITERATIONS = 10
# Each um of a patch net, tap branch or clock branch past ECO2_NET_REACH
# costs the spare choice ECO2_NET_PENALTY um more, and past ECO2_NET_LIMIT a
# thousand: an x1 spare, or a tapped net's own driver, reaches the slew limit
# at SS with 60 to 80 um, and a pclk leaf its 60 ps limit at TT with a 60 um
# branch. Each tapped net takes at most two new pins.
ECO2_NET_REACH = 40
ECO2_NET_PENALTY = 30
ECO2_NET_LIMIT = 60
ECO2_TAP_PINS = 2
# The router keeps its rules against held wiring only in part (route 24 left
# 20 corner and end-of-line spacing misses on M2 to M4 against held nets), so
# the spliced wiring gets the router's rule check, and each violation on a
# touched net a keep-out of ECO2_KEEPOUT um around it in the next round; what
# is left after the last round stays, listed in eco2_rule_misses.rpt
ECO2_CHECK_ROUNDS = 4
ECO2_KEEPOUT = 0.05

# The change is kept while it is newer than its start, its patch and the
# scripts, since routing takes 5 to 25 minutes.
ECO2_LAYOUT = $(ECO2_RESULTS)/5_eco2_route.odb
ECO2_LAYOUT_INPUTS = $(ECO2_START) $(ECO2_PATCH_JSON) eco/eco2_insert.tcl eco/eco2_route.tcl eco/eco2_rule_check.tcl

eco2-layout: eco2-patch eco2-synth
	@echo "eco: spare cell connection and routing on $(ECO2_START)"
	@test -f $(ECO2_START) || { echo "eco: no start database $(ECO2_START); run the grade's flow first"; exit 1; }
	@mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS) $(ECO2_REPORTS)
	@if [ -f $(ECO2_LAYOUT) ] && [ -z "$$(find $(ECO2_LAYOUT_INPUTS) -newer $(ECO2_LAYOUT))" ]; then \
		echo "eco: $(ECO2_LAYOUT) is newer than its inputs"; \
	else \
		$(MAKE) --no-print-directory eco2-insert; \
	fi

.PHONY: eco2-insert
eco2-insert:
	$(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco2_insert.tcl RUN_LOG_NAME_STEM=5_eco2_insert \
		ECO_START=$(abspath $(ECO2_START)) ECO_OUTPUT=$(abspath $(ECO2_LAYOUT)) \
		ECO_PATCH_JSON=$(abspath $(ECO2_PATCH_JSON)) ECO_PATCH_DIR=$(abspath $(ECO2_PATCH_DIR)) \
		ECO_WORK=$(abspath $(ECO2_WORK))/eco2_insert ECO_HELD_LAYERS="$(ECO2_HELD_LAYERS)" \
		ECO_ROUTE_TOP=$(ECO2_ROUTE_TOP) ECO_ROUTE_ITERATIONS=$(ECO2_ROUTE_ITERATIONS) \
		ECO_NET_REACH=$(ECO2_NET_REACH) ECO_NET_PENALTY=$(ECO2_NET_PENALTY) \
		ECO_NET_LIMIT=$(ECO2_NET_LIMIT) ECO_TAP_PINS=$(ECO2_TAP_PINS) \
		ECO_CHECK_ROUNDS=$(ECO2_CHECK_ROUNDS) ECO_KEEPOUT=$(ECO2_KEEPOUT) > /dev/null || { tail -20 $(ECO2_LOGS)/5_eco2_insert.log; exit 1; }
	@grep "^eco" $(ECO2_LOGS)/5_eco2_insert.log

# Time the routed change in each mode, one session a mode, as for ECO 1
ECO2_MODE_WORK = $(abspath $(ECO2_WORK))/eco2_mode_hold
ECO2_MODE = mkdir -p $(ECO2_MODE_WORK) && $(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mode_hold.tcl \
	MODE_WORK=$(ECO2_MODE_WORK) MODE_ROUTED=1 MODE_REPAIR=0 MODE_OUTPUT= \
	MODE_INPUT=$(abspath $(ECO2_RESULTS))/5_eco2_route.odb

# Each mode then gets a session of its own on the patch's endpoints, which
# fails on a hold miss there.
# The slew limit is sign-off's, 0.32 ns at every corner.
ECO2_SLEW_LIMIT = 320
ECO2_PATHS = $(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco2_paths.tcl ECO_FLOW_DIR=$(CURDIR)/flow \
	ECO_PATHS_WORK=$(ECO2_MODE_WORK) ECO_PATHS_ODB=$(abspath $(ECO2_LAYOUT)) \
	ECO_PATHS_SPEF=$(ECO2_MODE_WORK)/mode_hold_func.spef ECO_PATHS_SPARES=$(abspath $(ECO2_RESULTS))/eco2_spares.tsv \
	ECO_PATHS_NETS=$(abspath $(ECO2_RESULTS))/eco2_nets.tsv ECO_PATHS_SLEW=$(ECO2_SLEW_LIMIT)

eco2-timing: eco2-layout
	@echo "eco: timing of the routed change in both modes"
	$(ECO2_MODE) RUN_LOG_NAME_STEM=5_eco2_func MODE_NAME=func MODE_SDC=$(CURDIR)/constraints/func_$(GRADE).sdc > /dev/null
	$(ECO2_MODE) RUN_LOG_NAME_STEM=5_eco2_shift MODE_NAME=shift MODE_SDC=$(CURDIR)/constraints/shift.sdc \
		MODE_SPEF=$(ECO2_MODE_WORK)/mode_hold_func.spef > /dev/null
	@grep -h "^mode hold\|^worst slack" $(ECO2_LOGS)/5_eco2_func.log $(ECO2_LOGS)/5_eco2_shift.log
	@for mode in func shift; do \
		sdc=$(CURDIR)/constraints/shift.sdc; [ $$mode = func ] && sdc=$(CURDIR)/constraints/func_$(GRADE).sdc; \
		$(ECO2_PATHS) RUN_LOG_NAME_STEM=5_eco2_paths_$$mode ECO_PATHS_MODE=$$mode ECO_PATHS_SDC=$$sdc > /dev/null; \
		status=$$?; grep "^eco paths: $$mode " $(ECO2_LOGS)/5_eco2_paths_$$mode.log | grep -v "worst hold path"; \
		[ $$status -eq 0 ] || { tail -5 $(ECO2_LOGS)/5_eco2_paths_$$mode.log; exit 1; }; \
	done

# Finish as the flow does: final report, netlist and GDS
eco2-finish: eco2-timing
	@echo "eco: finishing"
	cp $(ECO2_RESULTS)/5_eco2_route.odb $(ECO2_RESULTS)/6_1_fill.odb
	cp $(ECO2_WORK)/results/asap7/daroca_isp/grade_$(GRADE)/6_1_fill.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	$(ECO2_ORFS) do-6_report do-gds
	@test -f $(ECO2_RESULTS)/6_final.gds || { echo "eco: no GDS"; exit 1; }
	@echo "eco: final database and GDS in $(ECO2_RESULTS)"
	@ln -sf ../grade_$(GRADE)/2_1_floorplan.odb $(ECO2_RESULTS)/2_1_floorplan.odb
