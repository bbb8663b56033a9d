# Daroca-ISP physical flow

FLOW_WORK ?= build/flow
# A speed grade (FLOW_GRADE=1100) builds in a work folder and variant of its
# own, with the settings of flow/grade_<grade>.mk over the base's
FLOW_GRADE ?=
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/daroca_isp/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/daroca_isp/$(FLOW_VARIANT)
FUNC_SDC_FILE = constraints/func$(if $(FLOW_GRADE),_$(FLOW_GRADE)).sdc
FLOW_CORES ?= 4
# The 1.0 GHz block is revision 2 and the grade revision 3, each built from
# a patched copy of the sources (eco/eco1.mk, eco/eco2.mk)
DESIGN_JSON ?= build/eco1/design.json
PLACED_DEF = $(FLOW_RESULTS)/3_place.def

# The platform sets DONT_USE_CELLS itself, so the flow's list goes on the command line.
# DFFHQx4 has no scan twin, so flip-flops map to DFFHQN. SLVT is held back
# until the timing repair after the clock tree.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
EARLY_DONT_USE = $(FLOW_DONT_USE) *_ASAP7_75t_SL
ifneq ($(FLOW_GRADE),)
PROJECT_DIR ?= $(CURDIR)
include flow/grade_$(FLOW_GRADE).mk
endif

ORFS_ARGS = --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) FLOW_GRADE=$(FLOW_GRADE) \
	NUM_CORES=$(FLOW_CORES)
ORFS = $(MAKE) $(ORFS_ARGS) DONT_USE_CELLS='$(EARLY_DONT_USE)'
ORFS_LATE = $(MAKE) $(ORFS_ARGS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Hold in each mode, one session a mode. The clock tree step repairs func,
# where the flow's constraints leave the scan links out. Shift follows on the placed tree in
# two sessions, the scan links with a margin of their own and then every other
# end with the flow's margin. After routing both modes get an ECO on the
# extracted layout with a small margin, made of threshold-voltage swaps that
# move no cell and touch no wire (flow/vt_swap.tcl). A delay cell costs up to
# 120 ps at SS, so no shift repair of the other ends puts one on a net with
# less than 150 ps of func setup slack, and no swap slows a cell with less
# than that in the mode's own setup. A buffer in front of an SI pin delays no
# func path, so the link session keeps off no net.
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/daroca_isp/$(FLOW_VARIANT)
HOLD_MARGIN_CTS = 20
# Scan links (SI pins) are repaired in shift alone. Links between two clock
# branches take this margin, since routing moves one branch's arrival against
# another's, and links within one branch take 12 ps (flow/mode_hold.tcl).
HOLD_MARGIN_LINK ?= 18
# Input ports get this much more after the tree: their hold counts from the
# register nearest the mean arrival, and routing moves far registers against it
HOLD_PORT_MARGIN ?= 20
HOLD_MARGIN_ECO = 5
# The vid_ready gate inputs of the video frame and line flag registers get a
# buffer of their own in the shift repair of the other ends (flow/port_flags.tcl)
FLAG_HOLD_BUFFER = BUFx2_ASAP7_75t_R
MODE_CRITICAL_SLACK = 150
HOLD_ECO_REPAIR ?= 1
MODE_HOLD = mkdir -p $(FLOW_WORK)/mode_hold && $(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/mode_hold.tcl \
	MODE_WORK=$(abspath $(FLOW_WORK))/mode_hold MODE_ROUTED=0

.PHONY: synth floorplan outline place cts route finish flow-clean ci-flow check-place check-floorplan check-floorplan-bad

# A stage is kept while the content of its inputs is unchanged, and redone
# with every later one when it changes, whatever the files' dates
STAMPS = python3 flow/stage_stamps.py
STAMP_ARGS = --work $(FLOW_WORK) --variant $(FLOW_VARIANT) --design $(DESIGN_JSON) $(if $(FLOW_GRADE),--grade $(FLOW_GRADE))

synth:
	@echo "flow: synthesis"
	$(MAKE) --no-print-directory -f Makefile sources
	$(STAMPS) sync $(STAMP_ARGS)
	$(ORFS) synth
	$(STAMPS) save $(STAMP_ARGS)

floorplan: synth
	@echo "flow: floorplan"
	$(ORFS) floorplan
	$(STAMPS) save $(STAMP_ARGS)

place: floorplan
	@echo "flow: placement"
	$(ORFS) place
	$(STAMPS) save $(STAMP_ARGS)

cts: place
	@echo "flow: clock tree"
	$(ORFS_LATE) cts
	@if [ ! $(FLOW_RESULTS)/4_2_shift_hold.odb -nt $(FLOW_RESULTS)/4_1_cts.odb ]; then \
		$(MODE_HOLD) RUN_LOG_NAME_STEM=4_2_func_check MODE_NAME=func MODE_SDC=$(CURDIR)/$(FUNC_SDC_FILE) \
			MODE_INPUT=$(abspath $(FLOW_RESULTS))/4_1_cts.odb MODE_OUTPUT= \
			MODE_REPAIR=0 MODE_CRITICAL=$(abspath $(FLOW_WORK))/mode_hold/func_critical_cts.txt \
			MODE_CRITICAL_SLACK=$(MODE_CRITICAL_SLACK) > /dev/null && \
		$(MODE_HOLD) RUN_LOG_NAME_STEM=4_2_shift_links MODE_NAME=shift MODE_SDC=$(CURDIR)/constraints/shift.sdc \
			MODE_INPUT=$(abspath $(FLOW_RESULTS))/4_1_cts.odb MODE_OUTPUT=$(abspath $(FLOW_RESULTS))/4_2_shift_links.odb \
			MODE_REPAIR=1 MODE_HOLD_ENDS=links MODE_HOLD_MARGIN=$(HOLD_MARGIN_LINK) \
			MODE_PORT_MARGIN=$(HOLD_PORT_MARGIN) MODE_PORT_CLOCK=scan_clk > /dev/null && \
		$(MODE_HOLD) RUN_LOG_NAME_STEM=4_2_shift_hold MODE_NAME=shift MODE_SDC=$(CURDIR)/constraints/shift.sdc \
			MODE_INPUT=$(abspath $(FLOW_RESULTS))/4_2_shift_links.odb MODE_OUTPUT=$(abspath $(FLOW_RESULTS))/4_2_shift_hold.odb \
			MODE_REPAIR=1 MODE_HOLD_ENDS=others MODE_HOLD_MARGIN=$(HOLD_MARGIN_CTS) MODE_FLAG_BUFFER=$(FLAG_HOLD_BUFFER) \
			MODE_PORT_MARGIN=$(HOLD_PORT_MARGIN) MODE_PORT_CLOCK=scan_clk \
			MODE_PROTECT=$(abspath $(FLOW_WORK))/mode_hold/func_critical_cts.txt > /dev/null && \
		$(MODE_HOLD) RUN_LOG_NAME_STEM=4_3_shift_report MODE_NAME=shift MODE_SDC=$(CURDIR)/constraints/shift.sdc \
			MODE_INPUT=$(abspath $(FLOW_RESULTS))/4_2_shift_hold.odb MODE_OUTPUT= MODE_REPAIR=0 > /dev/null && \
		$(MODE_HOLD) RUN_LOG_NAME_STEM=4_3_func_report MODE_NAME=func MODE_SDC=$(CURDIR)/$(FUNC_SDC_FILE) \
			MODE_INPUT=$(abspath $(FLOW_RESULTS))/4_2_shift_hold.odb MODE_OUTPUT= MODE_REPAIR=0 > /dev/null || exit 1; \
		grep -h "^mode hold\|^worst slack" $(FLOW_LOGS)/4_2_shift_links.log $(FLOW_LOGS)/4_2_shift_hold.log \
			$(FLOW_LOGS)/4_3_shift_report.log $(FLOW_LOGS)/4_3_func_report.log; \
		cp $(FLOW_RESULTS)/4_2_shift_hold.odb $(FLOW_RESULTS)/4_cts.odb; \
		touch $(FLOW_RESULTS)/4_cts.sdc; \
	fi
	$(STAMPS) save $(STAMP_ARGS)

# Routing, then a hold ECO in each mode on the extracted layout, shift first
# The first session extracts the layout and writes no database; the ECO
# sessions read its SPEF, since extraction drops the router's patches from the
# database in memory.
route: cts
	@echo "flow: routing"
	$(ORFS_LATE) route
	@if [ ! $(FLOW_RESULTS)/5_4_eco_func.odb -nt $(FLOW_RESULTS)/5_2_route.odb ]; then \
		$(MODE_HOLD) RUN_LOG_NAME_STEM=5_4_func_check MODE_NAME=func MODE_SDC=$(CURDIR)/$(FUNC_SDC_FILE) MODE_ROUTED=1 \
			MODE_INPUT=$(abspath $(FLOW_RESULTS))/5_2_route.odb MODE_OUTPUT= \
			MODE_REPAIR=0 MODE_CRITICAL=$(abspath $(FLOW_WORK))/mode_hold/func_critical_route.txt \
			MODE_CRITICAL_SLACK=$(MODE_CRITICAL_SLACK) > /dev/null && \
		$(MODE_HOLD) RUN_LOG_NAME_STEM=5_4_eco_shift MODE_NAME=shift MODE_SDC=$(CURDIR)/constraints/shift.sdc MODE_ROUTED=1 \
			MODE_INPUT=$(abspath $(FLOW_RESULTS))/5_2_route.odb MODE_OUTPUT=$(abspath $(FLOW_RESULTS))/5_4_eco_shift.odb \
			MODE_SPEF=$(abspath $(FLOW_WORK))/mode_hold/mode_hold_func.spef \
			MODE_REPAIR=$(HOLD_ECO_REPAIR) MODE_HOLD_MARGIN=$(HOLD_MARGIN_ECO) MODE_CRITICAL_SLACK=$(MODE_CRITICAL_SLACK) \
			MODE_PROTECT=$(abspath $(FLOW_WORK))/mode_hold/func_critical_route.txt > /dev/null && \
		$(MODE_HOLD) RUN_LOG_NAME_STEM=5_4_eco_func MODE_NAME=func MODE_SDC=$(CURDIR)/$(FUNC_SDC_FILE) MODE_ROUTED=1 \
			MODE_INPUT=$(abspath $(FLOW_RESULTS))/5_4_eco_shift.odb MODE_OUTPUT=$(abspath $(FLOW_RESULTS))/5_4_eco_func.odb \
			MODE_SPEF=$(abspath $(FLOW_WORK))/mode_hold/mode_hold_func.spef \
			MODE_REPAIR=$(HOLD_ECO_REPAIR) MODE_HOLD_MARGIN=$(HOLD_MARGIN_ECO) MODE_CRITICAL_SLACK=$(MODE_CRITICAL_SLACK) > /dev/null || exit 1; \
		grep -h "^mode hold\|^worst slack" $(FLOW_LOGS)/5_4_eco_shift.log $(FLOW_LOGS)/5_4_eco_func.log; \
		cp $(FLOW_RESULTS)/5_4_eco_func.odb $(FLOW_RESULTS)/5_route.odb; \
		touch $(FLOW_RESULTS)/5_route.sdc; \
	fi
	$(STAMPS) save $(STAMP_ARGS)

finish: route
	@echo "flow: finishing"
	$(ORFS_LATE) finish
	$(STAMPS) save $(STAMP_ARGS)

# Outline from the current netlist against the whole fixed file, comment included
outline: synth
	@echo "flow: outline from the synthesized netlist"
	python3 flow/outline.py --netlist $(FLOW_RESULTS)/1_2_yosys.v \
		--lef $(FLOW_HOME)/platforms/asap7/lef/*.lef \
		--config flow/config.mk --output $(FLOW_WORK)/outline.mk
	@tail -n +2 $(FLOW_WORK)/outline.mk > $(FLOW_WORK)/outline.body
	@tail -n +2 flow/outline.mk | cmp -s - $(FLOW_WORK)/outline.body || \
		{ echo "flow: the netlist gives another outline than flow/outline.mk"; diff flow/outline.mk $(FLOW_WORK)/outline.mk; exit 1; }
	@echo "flow: the netlist gives the fixed outline"

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(FLOW_WORK)/outline.mk $(FLOW_WORK)/stamps $(FLOW_WORK)/mode_hold

# Check the placed design
check-place: place
	@echo "flow: placement checks"
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_7_check \
		CHECK_SDC=$(CURDIR)/$(FUNC_SDC_FILE) PLACED_DEF=$(CURDIR)/$(PLACED_DEF)
	python3 flow/place_image.py --def $(PLACED_DEF) --output $(FLOW_REPORTS)/3_place.png

check-floorplan:
	python3 scripts/check_floorplan.py --config flow/config.mk --outline flow/outline.mk --def $(PLACED_DEF)

check-floorplan-bad:
	@echo "flow: floorplan check on a settings file with the macro pairs turned round"
	@if python3 scripts/check_floorplan.py --config flow/config.mk tests/cases/floorplan/turned_pairs.mk \
		--outline flow/outline.mk --def $(PLACED_DEF) > $(FLOW_WORK)/check_floorplan_bad.log 2>&1; then \
		cat $(FLOW_WORK)/check_floorplan_bad.log; echo "flow: the floorplan check passed a bad input"; exit 1; fi
	@cat $(FLOW_WORK)/check_floorplan_bad.log
	@grep -q "FAIL macro pair orientation" $(FLOW_WORK)/check_floorplan_bad.log || \
		{ echo "flow: the floorplan check failed for another reason"; exit 1; }
	@echo "flow: the floorplan check failed on the bad input, as it must"

# Shift a pattern through every scan chain of the stitched netlist
SCAN_SIM_ODB ?= $(FLOW_RESULTS)/3_place.odb
SCAN_SIM_WORK = $(FLOW_WORK)/scan_sim
SCAN_SIM_BAD_LINK ?= 3:100

.PHONY: scan-sim scan-sim-bad

scan-sim:
	@echo "flow: scan shift simulation of $(SCAN_SIM_ODB)"
	python3 scripts/scan_shift.py --odb $(SCAN_SIM_ODB) --chains $(FLOW_RESULTS)/scan_chains.txt --work $(SCAN_SIM_WORK)

scan-sim-bad:
	@echo "flow: scan shift simulation with the link into chain position $(SCAN_SIM_BAD_LINK) skipped, which must fail"
	@if python3 scripts/scan_shift.py --odb $(SCAN_SIM_ODB) --chains $(FLOW_RESULTS)/scan_chains.txt \
		--work $(SCAN_SIM_WORK)_bad --break-link $(SCAN_SIM_BAD_LINK) > $(SCAN_SIM_WORK)_bad.log 2>&1; then \
		cat $(SCAN_SIM_WORK)_bad.log; echo "flow: the scan shift simulation passed a broken chain"; exit 1; fi
	@grep "broke the link\|SCAN SHIFT" $(SCAN_SIM_WORK)_bad.log $(SCAN_SIM_WORK)_bad/write_netlist.log
	@grep -q "^SCAN SHIFT FAIL" $(SCAN_SIM_WORK)_bad.log || \
		{ echo "flow: the scan shift simulation failed for another reason"; exit 1; }
	@echo "flow: the scan shift simulation failed on the broken chain, as it must"

# Pictures of the final layout for the README: cells coloured by unit, and the
# flow's own routing picture
.PHONY: pictures

pictures:
	python3 flow/place_image.py --def $(FLOW_RESULTS)/6_final.def --output runs/placement.png
	cp $(FLOW_REPORTS)/final_routing.webp.png runs/layout.png

# Every scan enable pin reaches the port through buffers only, so the chain
# links are inert in func with scan_en at 0
SCAN_ENABLE_ODB ?= $(FLOW_RESULTS)/6_final.odb

.PHONY: scan-enable-check scan-enable-check-bad

SCAN_ENABLE_SPARES = $(if $(SPARE_REACH),$(abspath $(FIGURES_SPARES)))

scan-enable-check:
	@echo "flow: scan enable reach in $(SCAN_ENABLE_ODB)"
	@$(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/scripts/scan_enable_check.tcl RUN_LOG_NAME_STEM=scan_enable \
		SCAN_ENABLE_ODB=$(abspath $(SCAN_ENABLE_ODB)) SCAN_ENABLE_SPARES=$(SCAN_ENABLE_SPARES) > /dev/null 2>&1; \
	grep "^scan enable" $(FLOW_LOGS)/scan_enable.log; grep -q "^scan enable: PASS" $(FLOW_LOGS)/scan_enable.log

scan-enable-check-bad:
	@echo "flow: scan enable reach with an inverter ahead of one SE pin, which must fail"
	@$(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/scripts/scan_enable_check.tcl RUN_LOG_NAME_STEM=scan_enable_bad \
		SCAN_ENABLE_ODB=$(abspath $(SCAN_ENABLE_ODB)) SCAN_ENABLE_SPARES=$(SCAN_ENABLE_SPARES) SCAN_ENABLE_BREAK=1 \
		> /dev/null 2>&1 && { echo "flow: the scan enable check passed a bad input"; exit 1; }; \
	grep "^scan enable" $(FLOW_LOGS)/scan_enable_bad.log; \
	grep -q "^scan enable: FAIL .*through buffers only (via scan_enable_break" $(FLOW_LOGS)/scan_enable_bad.log || \
		{ echo "flow: the scan enable check failed for another reason"; exit 1; }; \
	echo "flow: the scan enable check failed on the bad input, as it must"
ifneq ($(SPARE_REACH),)
	@echo "flow: scan enable reach with one chain flip-flop's SE on a spare tie net, which must fail"
	@$(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/scripts/scan_enable_check.tcl RUN_LOG_NAME_STEM=scan_enable_bad_tie \
		SCAN_ENABLE_ODB=$(abspath $(SCAN_ENABLE_ODB)) SCAN_ENABLE_SPARES=$(SCAN_ENABLE_SPARES) SCAN_ENABLE_BREAK=tie \
		> /dev/null 2>&1 && { echo "flow: the scan enable check passed a chain flip-flop with a tied SE"; exit 1; }; \
	grep "^scan enable" $(FLOW_LOGS)/scan_enable_bad_tie.log; \
	grep -q "^scan enable: FAIL .*through buffers only (via spare_" $(FLOW_LOGS)/scan_enable_bad_tie.log || \
		{ echo "flow: the scan enable check failed for another reason"; exit 1; }; \
	echo "flow: the scan enable check failed on the tied SE, as it must"
endif

# Clock insertion and skew of every region in both modes at both corners,
# from the routed database, with the clk_core budgets checked in func
CLOCK_REPORT_ODB ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_INSERTION_LIMIT = 350
CLOCK_SKEW_LIMIT = 80
CLOCK_REPORT_CORNERS = slow fast
CLOCK_REPORT_MODES = func shift
CLOCK_REPORT_STEM ?= clock_report
CLOCK_REPORT_LOGS = $(FLOW_LOGS)
CLOCK_REGIONS ?= runs/clock-regions.rst
CLOCK_REPORT_COMMIT ?=
CLOCK_REPORT_COMMAND = make -f flow/flow.mk clock-report FLOW_WORK=$(FLOW_WORK)$(if $(FLOW_GRADE), FLOW_GRADE=$(FLOW_GRADE) FLOW_VARIANT=$(FLOW_VARIANT) CLOCK_REGIONS=$(CLOCK_REGIONS))$(if $(filter command line,$(origin CLOCK_REPORT_ODB)), CLOCK_REPORT_ODB=$(CLOCK_REPORT_ODB))$(if $(CLOCK_REPORT_COMMIT), CLOCK_REPORT_COMMIT=$(CLOCK_REPORT_COMMIT))

.PHONY: clock-report

# Remove the region figures of an earlier run first, so that the region report
# is written from this run's figures only
clock-report:
	@rm -f $(FLOW_REPORTS)/$(CLOCK_REPORT_STEM)_regions_*.tsv; \
	status=0; for corner in $(CLOCK_REPORT_CORNERS); do for mode in $(CLOCK_REPORT_MODES); do \
		if [ $$mode = func ]; then log=$(CLOCK_REPORT_STEM)_$$corner; else log=$(CLOCK_REPORT_STEM)_$${mode}_$$corner; fi; \
		echo "flow: clock report in $$mode mode at the $$corner corner"; \
		$(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=$$log \
			CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_MODE=$$mode CLOCK_REPORT_STEM=$(CLOCK_REPORT_STEM) \
			CLOCK_REPORT_CORNERS="$(CLOCK_REPORT_CORNERS)" CLOCK_REPORT_MODES="$(CLOCK_REPORT_MODES)" \
			CLOCK_REPORT_ODB=$(abspath $(CLOCK_REPORT_ODB)) CLOCK_REPORT_CLOCK=clk_core \
			CLOCK_REPORT_INSERTION=$(CLOCK_INSERTION_LIMIT) CLOCK_REPORT_SKEW=$(CLOCK_SKEW_LIMIT) \
			CLOCK_REPORT_SHIFT_SDC=$(CURDIR)/constraints/shift.sdc CLOCK_REPORT_REGIONS=$(abspath $(CLOCK_REGIONS)) \
			CLOCK_REPORT_SPARES=$(SCAN_ENABLE_SPARES) \
			CLOCK_REPORT_COMMIT="$(CLOCK_REPORT_COMMIT)" CLOCK_REPORT_COMMAND="$(CLOCK_REPORT_COMMAND)" | grep "^clock report" \
			|| status=1; \
		grep -q "^clock report: PASS" $(CLOCK_REPORT_LOGS)/$$log.log || status=1; \
	done; done; \
	grep -q "^clock report: wrote" $(CLOCK_REPORT_LOGS)/$(CLOCK_REPORT_STEM)_$(lastword $(CLOCK_REPORT_MODES))_$(lastword $(CLOCK_REPORT_CORNERS)).log \
		|| { echo "flow: the region report $(CLOCK_REGIONS) was not written"; status=1; }; \
	if [ $$status -ne 0 ]; then echo "flow: the clock report failed"; exit 1; fi; \
	echo "flow: the clock report passed in both modes at both corners and wrote $(CLOCK_REGIONS)"

FLOW_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

ci-flow:
	$(FLOW_MAKE) flow-clean
	@start=$$(date +%s); \
	$(FLOW_MAKE) synth && synth_end=$$(date +%s) && \
	$(FLOW_MAKE) place && place_end=$$(date +%s) && \
	$(FLOW_MAKE) check-place check-floorplan check-floorplan-bad && end=$$(date +%s) && \
	echo "flow: wall time synthesis $$((synth_end - start)) s, floorplan and placement $$((place_end - synth_end)) s, checks $$((end - place_end)) s"

# Clock gating share, SLVT share, scan link hold buffer share and starting
# utilization
FIGURES_ODB ?= $(FLOW_RESULTS)/6_final.odb
FIGURES_ARGS = FIGURES_ODB=$(abspath $(FIGURES_ODB)) FIGURES_START_ODB=$(abspath $(FLOW_RESULTS)/2_1_floorplan.odb) \
	FIGURES_CLOCK=clk_core FIGURES_GATED_MIN=85 FIGURES_SLVT_MAX=32 FIGURES_LINK_SHARE_MAX=10 \
	FIGURES_UTILIZATION=54 FIGURES_UTILIZATION_TOLERANCE=0.5 FIGURES_HOLD_TSV=$(FIGURES_HOLD_TSV) \
	FIGURES_SPARES=$(if $(SPARE_REACH),$(abspath $(FIGURES_SPARES)),) FIGURES_SPARE_REACH=$(SPARE_REACH) FIGURES_SPARE_SAMPLE=$(SPARE_SAMPLE)
FIGURES_HOLD_TSV ?=
FIGURES_SPARES ?= $(FLOW_RESULTS)/spare_cells.txt

.PHONY: figures figures-bad

figures:
	@echo "flow: clock gating, threshold, scan link and utilization figures"
	$(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/scripts/design_figures.tcl RUN_LOG_NAME_STEM=figures $(FIGURES_ARGS) | grep "^figures"
	@grep -q "^figures: PASS" $(FLOW_LOGS)/figures.log

# The same script on a database with every clock gate bypassed, on one with
# every cell swapped to SLVT, on one with a hold buffer on every scan link, and
# with spare cells on one that lost a spare, must fail
FIGURES_BAD = gates slvt links $(if $(SPARE_REACH),spares)

figures-bad:
	@for bad in $(FIGURES_BAD); do \
		echo "flow: figures with the bad input '$$bad', which must fail"; \
		$(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/scripts/design_figures.tcl RUN_LOG_NAME_STEM=figures_bad_$$bad \
			$(FIGURES_ARGS) FIGURES_BREAK=$$bad > /dev/null 2>&1; \
		log=$(FLOW_LOGS)/figures_bad_$$bad.log; \
		case $$bad in gates) pattern="FAIL gated share";; slvt) pattern="FAIL SLVT share";; spares) pattern="FAIL spare .* was removed";; \
			*) pattern="FAIL scan link hold buffer share";; esac; \
		grep "^figures: $$pattern" $$log || { echo "flow: the figures passed the bad input '$$bad'"; exit 1; }; \
	done
	@echo "flow: the figures failed on every bad input ($(strip $(FIGURES_BAD))), as they must"

# Supply feed points for sign-off, one every 50 um on each M9 strap
POWER_SOURCES_TOML ?= signoff/power_sources.toml

.PHONY: power-sources

power-sources:
	@echo "flow: supply feed points from the floorplan's grid"
	$(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/scripts/power_sources.tcl RUN_LOG_NAME_STEM=power_sources \
		POWER_SOURCES_ODB=$(abspath $(FLOW_RESULTS)/2_4_floorplan_pdn.odb) POWER_SOURCE_SPACING=50 \
		POWER_SOURCES_TOML=$(abspath $(POWER_SOURCES_TOML)) | grep "^power sources"

# Hold slack of every scan link in shift at the fast corner, on the flow's
# placement estimate with and without the links' hold buffers, and on a SPEF
# (sign-off's extraction by default)
LINK_HOLD_ODB ?= $(FLOW_RESULTS)/6_final.odb
LINK_HOLD_SPEF ?= $(SIGNOFF_OUT)/full/parasitics/FF.spef
LINK_HOLD_WORK = $(FLOW_WORK)/link_hold
LINK_HOLD_STEM ?= link_hold

.PHONY: link-hold

link-hold:
	@mkdir -p $(LINK_HOLD_WORK)
	@test -f $(LINK_HOLD_SPEF) || { echo "flow: no SPEF $(LINK_HOLD_SPEF)"; exit 1; }
	$(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/scripts/link_hold.tcl RUN_LOG_NAME_STEM=$(LINK_HOLD_STEM)_estimate \
		LINK_HOLD_ODB=$(abspath $(LINK_HOLD_ODB)) LINK_HOLD_SPEF= LINK_HOLD_WORK=$(abspath $(LINK_HOLD_WORK)) \
		SHIFT_SDC=$(CURDIR)/constraints/shift.sdc LINK_HOLD_OUTPUT=$(abspath $(LINK_HOLD_WORK))/$(LINK_HOLD_STEM)_estimate.tsv \
		| grep "^link hold"
	$(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/scripts/link_hold.tcl RUN_LOG_NAME_STEM=$(LINK_HOLD_STEM)_bare \
		LINK_HOLD_ODB=$(abspath $(LINK_HOLD_ODB)) LINK_HOLD_SPEF= LINK_HOLD_WORK=$(abspath $(LINK_HOLD_WORK)) LINK_HOLD_BARE=1 \
		SHIFT_SDC=$(CURDIR)/constraints/shift.sdc LINK_HOLD_OUTPUT=$(abspath $(LINK_HOLD_WORK))/$(LINK_HOLD_STEM)_bare.tsv \
		| grep "^link hold"
	$(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/scripts/link_hold.tcl RUN_LOG_NAME_STEM=$(LINK_HOLD_STEM)_spef \
		LINK_HOLD_ODB=$(abspath $(LINK_HOLD_ODB)) LINK_HOLD_SPEF=$(abspath $(LINK_HOLD_SPEF)) LINK_HOLD_WORK=$(abspath $(LINK_HOLD_WORK)) \
		SHIFT_SDC=$(CURDIR)/constraints/shift.sdc LINK_HOLD_OUTPUT=$(abspath $(LINK_HOLD_WORK))/$(LINK_HOLD_STEM)_spef.tsv \
		| grep "^link hold"
	python3 scripts/link_hold_compare.py --estimate $(LINK_HOLD_WORK)/$(LINK_HOLD_STEM)_estimate.tsv \
		--spef $(LINK_HOLD_WORK)/$(LINK_HOLD_STEM)_spef.tsv --bare $(LINK_HOLD_WORK)/$(LINK_HOLD_STEM)_bare.tsv \
		> $(LINK_HOLD_WORK)/$(LINK_HOLD_STEM).rst
	@echo "flow: link hold tables in $(LINK_HOLD_WORK)/$(LINK_HOLD_STEM).rst"
