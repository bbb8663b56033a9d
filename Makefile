# Daroca-ISP build

SIGNOFF_CONFIG = signoff/daroca_isp.toml
SIGNOFF_OUT = build/signoff_runs
SIGNOFF_CORES ?= 8
PYTHON ?= python3

.PHONY: all ci model-test cases bench mutants coverage function early signoff signoff-checks clean xcheck xcheck-bad xcheck-run xcheck-bad-run proof sources outline-check outline-check-bad hold-eco

all: ci

include flow/flow.mk
include flow/views.mk
include eco/eco1.mk
include eco/eco2.mk

# Reference model self-test
model-test:
	@echo "make: reference model self-test"
	$(PYTHON) model/selftest.py

# Regenerate the test cases from the model
cases:
	@echo "make: test cases"
	$(PYTHON) tests/cases/gen_cases.py

# Patched copies of the sources, one at a time
sources:
	@mkdir -p build
	flock build/sources.lock $(MAKE) --no-print-directory eco1-src eco2-src grade-design-file

# Testbench runs on the RTL
bench: sources
	@echo "make: lock, design and bench"
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/bench

mutants: sources
	@echo "make: mutants"
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/mutants

coverage: sources
	@echo "make: coverage"
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/coverage

function: sources
	@echo "make: lock, design, bench, coverage and mutants"
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/function

# Four-state reset check in Icarus
RTL_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('build/eco1/design.json'))['files']))" 2>/dev/null)
XCHECK_DIR = build/xcheck

$(XCHECK_DIR)/kit_models.v: $(RTL_FILES) scripts/sim_models.py
	@mkdir -p $(XCHECK_DIR)
	$(PYTHON) scripts/sim_models.py --rtl $(RTL_FILES) --output $@

$(XCHECK_DIR)/xcheck.vvp: $(XCHECK_DIR)/kit_models.v $(RTL_FILES) rtl/models/fakeregfile_128x64.sv tb/xcheck_tb.sv
	@echo "make: building the four-state check"
	iverilog -g2012 -o $@ -s xcheck_tb $(XCHECK_DIR)/kit_models.v rtl/models/fakeregfile_128x64.sv $(RTL_FILES) tb/xcheck_tb.sv

xcheck: sources
	$(MAKE) --no-print-directory xcheck-run

xcheck-bad: sources
	$(MAKE) --no-print-directory xcheck-bad-run

xcheck-run: $(XCHECK_DIR)/xcheck.vvp
	@echo "make: four-state check of the control outputs after reset"
	vvp -n $< | tee $(XCHECK_DIR)/xcheck.log | grep -v "^VCD"
	@grep -q "^XCHECK PASS" $(XCHECK_DIR)/xcheck.log

# The same check must fail when the core reset is never applied
xcheck-bad-run: $(XCHECK_DIR)/xcheck.vvp
	@echo "make: four-state check without the core reset, which must fail"
	@if vvp -n $< +skip_core_reset > $(XCHECK_DIR)/xcheck_bad.log 2>&1; then \
		cat $(XCHECK_DIR)/xcheck_bad.log; echo "make: the four-state check passed a design that was never reset"; exit 1; fi
	@grep -m 3 "XCHECK" $(XCHECK_DIR)/xcheck_bad.log
	@echo "make: the four-state check failed without the core reset, as it must"

# Proof of the FIFO reset handshake, outside CI (about 15 minutes)
proof:
	@echo "make: FIFO reset handshake proof and cover"
	@mkdir -p build/formal
	cd formal && sby -f --prefix $(CURDIR)/build/formal/fifo_handshake fifo_handshake.sby

# Constraints and taps on the placed database
early: check-place
	@echo "make: early sign-off on the placed database"
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out $(SIGNOFF_OUT)/early

# Scan link hold ECO on the routed layout, then the flow's finish again
# The routed hold sessions only swap threshold voltages, so a scan input that
# they leave below the margin gets a buffer here (flow/hold_eco.tcl). It is
# not part of make signoff or make ci. The flow's routed database is kept as
# 5_5_route_flow.odb, and the ECO's takes its place as 5_route.odb. Both go
# when the route stage is redone.
HOLD_ECO_LOG = $(FLOW_WORK)/logs/asap7/daroca_isp/$(FLOW_VARIANT)/5_5_hold_eco.log

hold-eco:
	@echo "flow: scan link hold ECO"
	@if [ -f $(FLOW_RESULTS)/5_5_route_flow.odb ]; then echo "flow: the hold ECO was made on this route"; exit 0; fi; \
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_5_route_flow.odb.new; \
	mkdir -p $(FLOW_WORK)/hold_eco; \
	$(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/hold_eco.tcl RUN_LOG_NAME_STEM=5_5_hold_eco \
		HOLD_ECO_INPUT=$(abspath $(FLOW_RESULTS))/5_5_route_flow.odb.new HOLD_ECO_OUTPUT=$(abspath $(FLOW_RESULTS))/5_5_hold_eco.odb \
		HOLD_ECO_SPEF=$(abspath $(FLOW_WORK))/mode_hold/mode_hold_func.spef HOLD_ECO_SDC=$(CURDIR)/constraints/shift.sdc \
		HOLD_ECO_WORK=$(abspath $(FLOW_WORK))/hold_eco HOLD_ECO_MARGIN=$(HOLD_MARGIN_ECO) \
		HOLD_ECO_BUFFER=BUFx2_ASAP7_75t_R > /dev/null || { tail -20 $(HOLD_ECO_LOG); exit 1; }; \
	grep "^hold eco" $(HOLD_ECO_LOG); \
	if [ -f $(FLOW_RESULTS)/5_5_hold_eco.odb ]; then \
		cp $(FLOW_RESULTS)/5_5_hold_eco.odb $(FLOW_RESULTS)/5_route.odb && \
		$(ORFS_LATE) do-finish do-gds || exit 1; \
	fi; \
	mv $(FLOW_RESULTS)/5_5_route_flow.odb.new $(FLOW_RESULTS)/5_5_route_flow.odb

# Whole sign-off: the 1.0 GHz flow to GDS with the grade's flow up to its
# clock tree beside it, then the grade's routing beside the 1.0 GHz sign-off
# and own checks, then the grade's. No two detailed routes (about 23 GB each)
# run at once, and each part runs even if an earlier one failed.
SIGNOFF_FLAGS ?=
# The checks share the machine with a detailed routing, so they run fewer
# jobs at once
SIGNOFF_SIDE_CORES ?= 4

signoff: sources
	@mkdir -p $(SIGNOFF_OUT); status=0; \
	echo "make: the 1.0 GHz flow to GDS beside the grade's flow to its clock tree, the grade's log in $(SIGNOFF_OUT)/grade_flow.log"; \
	$(MAKE) grade-cts FLOW_CORES=$(SIGNOFF_SIDE_CORES) > $(SIGNOFF_OUT)/grade_flow.log 2>&1 & grade=$$!; \
	$(MAKE) -f flow/flow.mk finish FLOW_CORES=$(SIGNOFF_CORES) && \
	$(MAKE) -f flow/flow.mk power-sources POWER_SOURCES_TOML=$(FLOW_WORK)/power_sources.toml \
		|| { echo "make: the 1.0 GHz flow failed"; status=1; }; \
	wait $$grade || { echo "make: the grade's flow to its clock tree failed"; status=1; }; \
	cat $(SIGNOFF_OUT)/grade_flow.log; \
	echo "make: the grade's routing beside the 1.0 GHz sign-off, its log in $(SIGNOFF_OUT)/base_checks.log"; \
	$(MAKE) signoff-checks SIGNOFF_CORES=$(SIGNOFF_SIDE_CORES) > $(SIGNOFF_OUT)/base_checks.log 2>&1 & checks=$$!; \
	$(MAKE) grade FLOW_CORES=$(SIGNOFF_CORES) || { echo "make: the grade's flow failed"; status=1; }; \
	wait $$checks || status=1; \
	cat $(SIGNOFF_OUT)/base_checks.log; \
	$(MAKE) grade-checks || status=1; \
	exit $$status

signoff-checks:
	@status=0; \
	echo "make: sign-off run, every group"; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/full $(SIGNOFF_FLAGS) || status=1; \
	for target in scan-sim scan-sim-bad scan-enable-check scan-enable-check-bad clock-report figures figures-bad \
		views views-check views-check-bad; do \
		$(MAKE) -f flow/flow.mk -f flow/views.mk $$target SCAN_SIM_ODB=$(FLOW_RESULTS)/6_final.odb \
			VIEWS_DIR=build/views_base CLOCK_REPORT_COMMIT=$$(git rev-parse --short HEAD) \
			|| { echo "make: $$target failed"; status=1; }; \
	done; \
	for target in xcheck xcheck-bad; do \
		$(MAKE) $$target || { echo "make: $$target failed"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "make: sign-off has failures"; exit 1; fi; \
	echo "make: sign-off and the own checks passed"

# Speed grade at 1.1 GHz: revision 3 (the copy with the patches of ECO 1 and
# ECO 2) through the same flow with the settings of flow/grade_1100.mk, in a
# work folder of its own
GRADE = 1100
GRADE_CONFIG = signoff/daroca_isp_$(GRADE).toml
GRADE_WORK = build/flow_$(GRADE)
GRADE_ARGS = FLOW_GRADE=$(GRADE) FLOW_WORK=$(GRADE_WORK) FLOW_VARIANT=grade_$(GRADE) DESIGN_JSON=$(ECO2_DESIGN)
# Sign-off reads a design file of the grade's own, whose clk_core period sets
# the bench's clock and the power run's
GRADE_DESIGN = build/grade_$(GRADE)/design.json
GRADE_PERIOD_NS = 0.909
GRADE_CHECK_ARGS = $(GRADE_ARGS) SCAN_SIM_ODB=$(GRADE_WORK)/results/asap7/daroca_isp/grade_$(GRADE)/6_final.odb \
	CLOCK_REGIONS=runs/grade-$(GRADE)-clock-regions.rst \
	VIEWS_DIR=build/views_$(GRADE) VIEWS_SIGNOFF=$(SIGNOFF_OUT)/grade_$(GRADE)

.PHONY: eco2-checks grade grade-cts grade-checks grade-design grade-design-file grade-bench grade-sdc

# The grade's functional constraints are written from constraints/func.sdc;
# the grade's flow writes them again for sign-off's rebuilt check
grade-sdc:
	$(PYTHON) scripts/grade_sdc.py --grade $(GRADE) --output constraints/func_$(GRADE).sdc

grade-design: sources

grade-design-file:
	@mkdir -p $(dir $(GRADE_DESIGN))
	$(PYTHON) eco/eco_design.py --copy $(ECO2_SRC) --clock clk_core=$(GRADE_PERIOD_NS) \
		--sdc constraints/func_$(GRADE).sdc --output $(GRADE_DESIGN)

# The bench on the grade's RTL at its own clock
grade-bench: grade-design
	@echo "make: the $(GRADE) grade's lock, design and bench"
	signoff run $(GRADE_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/grade_$(GRADE)_bench

grade-cts: sources
	@echo "make: the $(GRADE) grade's flow to its clock tree"
	$(MAKE) -f flow/flow.mk cts $(GRADE_ARGS)

grade: grade-design
	@echo "make: the $(GRADE) grade's flow to GDS"
	$(MAKE) -f flow/flow.mk finish $(GRADE_ARGS)
	$(MAKE) -f flow/flow.mk power-sources $(GRADE_ARGS) POWER_SOURCES_TOML=$(GRADE_WORK)/power_sources.toml
	$(PYTHON) scripts/grade_sdc.py --grade $(GRADE) --output $(GRADE_WORK)/func_$(GRADE).sdc

# The checks read the grade's design file, which make sources writes
grade-checks:
	@test -f $(GRADE_DESIGN) || { echo "make: no $(GRADE_DESIGN); run make grade first"; exit 1; }
	@status=0; \
	echo "make: the $(GRADE) grade's sign-off run, every group"; \
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/grade_$(GRADE) $(SIGNOFF_FLAGS) || status=1; \
	for target in scan-sim scan-sim-bad scan-enable-check scan-enable-check-bad clock-report figures figures-bad \
		views views-check views-check-bad; do \
		$(MAKE) -f flow/flow.mk -f flow/views.mk $$target $(GRADE_CHECK_ARGS) \
			CLOCK_REPORT_COMMIT=$$(git rev-parse --short HEAD) || { echo "make: the grade's $$target failed"; status=1; }; \
	done; \
	for target in xcheck xcheck-bad; do \
		$(MAKE) $$target RTL_FILES="$(ECO2_RTL_FILES)" XCHECK_DIR=$(GRADE_WORK)/xcheck || { echo "make: the grade's $$target failed"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "make: the grade's sign-off has failures"; exit 1; fi; \
	echo "make: the grade's sign-off and the own checks passed"

# Sign-off of ECO 2 and the own checks on its database and revision 3
# The checks read ECO 2's results as a variant of the grade's work folder,
# with the grade's scan chains, spare list and start floorplan, which the
# ECO keeps.
ECO2_RTL_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO2_DESIGN)'))['files']))" 2>/dev/null)
ECO2_CHECK_ARGS = FLOW_GRADE=$(GRADE) FLOW_WORK=$(ECO2_WORK) FLOW_VARIANT=eco2 DESIGN_JSON=$(ECO2_DESIGN) \
	SCAN_SIM_ODB=$(ECO2_RESULTS)/6_final.odb FIGURES_SPARES=$(ECO2_WORK)/results/asap7/daroca_isp/grade_$(GRADE)/spare_cells.txt \
	CLOCK_REGIONS=runs/eco-2-clock-regions.rst CLOCK_REPORT_STEM=eco2_clock_report \
	VIEWS_DIR=build/views_eco2 VIEWS_SIGNOFF=$(SIGNOFF_OUT)/eco2 VIEWS_FROZEN_START=$(ECO2_START)

eco2-checks:
	@test -f $(ECO2_DESIGN) || { echo "make: no $(ECO2_DESIGN); run make eco2 first"; exit 1; }
	@status=0; \
	for file in scan_chains.txt 2_1_floorplan.odb; do \
		ln -sf ../grade_$(GRADE)/$$file $(ECO2_RESULTS)/$$file; \
	done; \
	echo "make: ECO 2 sign-off run, every group"; \
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/eco2 $(SIGNOFF_FLAGS) || status=1; \
	for target in scan-sim scan-sim-bad scan-enable-check scan-enable-check-bad clock-report figures figures-bad \
		views views-check views-check-bad; do \
		$(MAKE) -f flow/flow.mk -f flow/views.mk $$target $(ECO2_CHECK_ARGS) \
			CLOCK_REPORT_COMMIT=$$(git rev-parse --short HEAD) || { echo "make: ECO 2 $$target failed"; status=1; }; \
	done; \
	for target in xcheck xcheck-bad; do \
		$(MAKE) $$target RTL_FILES="$(ECO2_RTL_FILES)" XCHECK_DIR=$(ECO2_DIR)/xcheck || { echo "make: ECO 2 $$target failed"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "make: ECO 2 sign-off has failures"; exit 1; fi; \
	echo "make: ECO 2 sign-off and the own checks passed"

# Outline from the synthesized netlist against the fixed one
# Only the outline's settings are compared: the netlist statistics in the
# fixed file's comment come from revision 1's netlist, and flow/outline.mk
# stays as it is because every flow stage is stamped with its content.
OUTLINE_FIXED ?= flow/outline.mk

outline-check: synth
	@echo "flow: outline from the synthesized netlist against $(OUTLINE_FIXED)"
	python3 flow/outline.py --netlist $(FLOW_RESULTS)/1_2_yosys.v \
		--lef $(FLOW_HOME)/platforms/asap7/lef/*.lef \
		--config flow/config.mk --output $(FLOW_WORK)/outline.mk
	@grep '^export' $(FLOW_WORK)/outline.mk > $(FLOW_WORK)/outline.settings
	@grep '^export' $(OUTLINE_FIXED) | cmp -s - $(FLOW_WORK)/outline.settings || \
		{ echo "flow: the netlist gives another outline than $(OUTLINE_FIXED)"; diff $(OUTLINE_FIXED) $(FLOW_WORK)/outline.mk; exit 1; }
	@echo "flow: the netlist gives the fixed outline"

# The same check against an outline with a die 0.216 um wider, which must fail
outline-check-bad: synth
	@sed 's/^export DIE_AREA = 0 0 340.632/export DIE_AREA = 0 0 340.848/' flow/outline.mk > $(FLOW_WORK)/outline_bad.mk
	@if $(MAKE) --no-print-directory outline-check OUTLINE_FIXED=$(FLOW_WORK)/outline_bad.mk > $(FLOW_WORK)/outline_bad.log 2>&1; then \
		cat $(FLOW_WORK)/outline_bad.log; echo "flow: the outline check passed a wrong outline"; exit 1; fi
	@grep "another outline" $(FLOW_WORK)/outline_bad.log
	@echo "flow: the outline check failed on the wrong outline, as it must"

# Test command of the README. The layout's checks (synthesis to placement on
# four flow threads) run beside the sources' checks, and their log is printed
# after them. Either part's failure fails the whole.
CI_SOURCE_CHECKS = model-test function grade-bench xcheck xcheck-bad
CI_LAYOUT_CHECKS = check-place outline-check outline-check-bad early check-floorplan check-floorplan-bad
CI_LAYOUT_LOG = build/ci_layout.log

ci:
	@mkdir -p build; rm -f $(CI_LAYOUT_LOG)
	@$(MAKE) --no-print-directory sources
	@echo "make: the layout's checks run beside the sources' checks, their log in $(CI_LAYOUT_LOG)"
	@$(MAKE) --no-print-directory $(CI_LAYOUT_CHECKS) > $(CI_LAYOUT_LOG) 2>&1 & layout=$$!; status=0; \
	$(MAKE) --no-print-directory $(CI_SOURCE_CHECKS) || { echo "make: the sources' checks failed"; status=1; }; \
	wait $$layout || { echo "make: the layout's checks failed"; status=1; }; \
	echo "make: log of the layout's checks"; cat $(CI_LAYOUT_LOG); \
	if [ $$status -ne 0 ]; then echo "make: ci failed"; exit 1; fi; \
	echo "make: ci passed"

clean: flow-clean
	rm -rf $(SIGNOFF_OUT)
