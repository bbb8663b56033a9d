# Daroca-ISP hand-off views

VIEWS_DIR ?= build/views
VIEWS_WORK ?= $(VIEWS_DIR)_work
VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_ODB = $(VIEWS_RESULTS)/6_final.odb
VIEWS_CORNERS = SS TT FF
VIEWS_MODES = func shift

# Supply pins on the top straps, and every layer below obstructed over the
# whole outline, so that the chip routes nothing across the block
VIEWS_SUPPLY_LAYER = M9
VIEWS_BLOCKED_LAYERS = M1 M2 M3 M4 M5 M6 M7 M8

SIGNOFF_OUT ?= build/signoff_runs
VIEWS_SIGNOFF ?= $(SIGNOFF_OUT)/full
# An ECO's sign-off run also reads its frozen start database
VIEWS_FROZEN_START ?=
PYTHON_EXE ?= python3

# One openroad session with the platform's settings: logs and scratch files in
# $(1), views in $(2), port slacks of the project's constraints in $(VIEWS_WORK).
# Each session takes one thread, and three run at once.
views_run = $(ORFS_LATE) run NUM_CORES=1 LOG_DIR=$(abspath $(1)) REPORTS_DIR=$(abspath $(1)) \
	OBJECTS_DIR=$(abspath $(1)) RESULTS_DIR=$(abspath $(1)) VIEWS_WORK=$(abspath $(1)) VIEWS_DIR=$(abspath $(2)) \
	VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_CORNERS='$(VIEWS_CORNERS)' VIEWS_SUPPLY_LAYER=$(VIEWS_SUPPLY_LAYER) \
	VIEWS_TABLES=$(abspath $(VIEWS_WORK))

# Run $(3) for every mode at every corner, the corners side by side, logs
# named $(4)_MODE_CORNER in $(1)
views_each = pids=; for corner in $(VIEWS_CORNERS); do \
		( for mode in $(VIEWS_MODES); do \
			$(call views_run,$(1),$(2)) RUN_SCRIPT=$(CURDIR)/scripts/views/$(3) RUN_LOG_NAME_STEM=$(4)_$${mode}_$${corner} \
				VIEWS_MODE=$$mode VIEWS_CORNER=$$corner \
				VIEWS_SDC=$(CURDIR)/$$(if [ $$mode = func ]; then echo $(FUNC_SDC_FILE); else echo constraints/$$mode.sdc; fi) > /dev/null \
				|| { echo "views: $(3) failed for $$mode at $$corner"; exit 1; }; \
		done ) & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done

.PHONY: views views-gds views-spef views-abstract views-timing views-check views-check-bad

views: views-abstract views-gds views-spef views-timing
	@ls -l $(VIEWS_DIR)
	@echo "views: every view of $(VIEWS_ODB) is in $(VIEWS_DIR)"

views-abstract:
	@echo "views: abstract, netlists and macro list"
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	@$(call views_run,$(VIEWS_WORK),$(VIEWS_DIR)) RUN_SCRIPT=$(CURDIR)/scripts/views/abstract.tcl \
		RUN_LOG_NAME_STEM=views_abstract > /dev/null 2>&1; status=$$?; \
	grep -h "^views\|ERROR" $(VIEWS_WORK)/views_abstract.log; exit $$status

views-gds: views-abstract
	@echo "views: GDS and its macro note"
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/daroca_isp.gds
	$(PYTHON_EXE) scripts/views/gds_note.py --gds $(VIEWS_DIR)/daroca_isp.gds --macros $(VIEWS_WORK)/macros.tsv \
		--output $(VIEWS_DIR)/daroca_isp_gds.txt

# The views carry the parasitics that sign-off timed, so they come from its
# run on this database and from no extraction of their own
views-spef:
	@echo "views: parasitics from $(VIEWS_SIGNOFF)"
	@mkdir -p $(VIEWS_DIR)
	$(PYTHON_EXE) scripts/views/signoff_spef.py --odb $(VIEWS_ODB) --signoff $(VIEWS_SIGNOFF) \
		--corners $(VIEWS_CORNERS) --output $(VIEWS_DIR) $(if $(VIEWS_FROZEN_START),--frozen-start $(VIEWS_FROZEN_START))

views-timing: views-spef
	@echo "views: constraints and timing models, $(VIEWS_MODES) at $(VIEWS_CORNERS)"
	@mkdir -p $(VIEWS_WORK)
	@$(call views_each,$(VIEWS_WORK),$(VIEWS_DIR),constraints.tcl,views_sdc); \
	if [ $$status -eq 0 ]; then $(call views_each,$(VIEWS_WORK),$(VIEWS_DIR),timing_model.tcl,views_lib); fi; \
	grep -h "^views\|ERROR" $(VIEWS_WORK)/views_sdc_*.log $(VIEWS_WORK)/views_lib_*.log; \
	if [ $$status -ne 0 ]; then echo "views: a constraint or timing model session failed"; exit 1; fi

# Read every view in $(1) back, with scratch files in $(2). A reading session
# that stops shows in the check as a missing marker in its log.
views_check = mkdir -p $(2) && \
	{ $(call views_run,$(2),$(1)) RUN_SCRIPT=$(CURDIR)/scripts/views/check_database.tcl \
		RUN_LOG_NAME_STEM=views_check_database > /dev/null 2>&1 || \
		{ echo "views check: FAIL the database session, $(2)/views_check_database.log"; false; }; } && \
	{ $(call views_each,$(2),$(1),check_constraints.tcl,views_check); true; } && \
	$(PYTHON_EXE) scripts/views/check_views.py --views $(1) --work $(2) --modes $(VIEWS_MODES) \
		--corners $(VIEWS_CORNERS) --blocked-layers $(VIEWS_BLOCKED_LAYERS) --supply-layer $(VIEWS_SUPPLY_LAYER)

views-check:
	@echo "views: reading back the views in $(VIEWS_DIR)"
	@$(call views_check,$(VIEWS_DIR),$(VIEWS_WORK)/check)

# The check on a copy with one LEF pin and one port's Liberty arcs taken out must fail for both
VIEWS_BAD_DIR = $(VIEWS_WORK)/bad
VIEWS_BAD_PIN = link_valid
VIEWS_BAD_ARCS = func_TT:vid_valid

views-check-bad:
	@echo "views: check on a copy without the LEF pin $(VIEWS_BAD_PIN) and the arcs $(VIEWS_BAD_ARCS), which must fail"
	@$(PYTHON_EXE) scripts/views/damage_views.py --views $(VIEWS_DIR) --output $(VIEWS_BAD_DIR) \
		--pin $(VIEWS_BAD_PIN) --arcs $(VIEWS_BAD_ARCS)
	@if ( $(call views_check,$(VIEWS_BAD_DIR),$(VIEWS_WORK)/check_bad) ) > $(VIEWS_WORK)/check_bad.log 2>&1; then \
		cat $(VIEWS_WORK)/check_bad.log; echo "views: the check passed the damaged views"; exit 1; fi
	@grep "FAIL" $(VIEWS_WORK)/check_bad.log
	@grep -v "views check: FAIL, " $(VIEWS_WORK)/check_bad.log | grep "FAIL" | sort > $(VIEWS_WORK)/check_bad.fail
	@printf "%s\n" "views check: FAIL daroca_isp.lef: pin $(VIEWS_BAD_PIN) missing" \
		"views check: FAIL daroca_isp_$(word 1,$(subst :, ,$(VIEWS_BAD_ARCS))).lib: $(word 2,$(subst :, ,$(VIEWS_BAD_ARCS))) has no arc or check" \
		| sort | cmp -s - $(VIEWS_WORK)/check_bad.fail || { echo "views: the check failed for another reason"; exit 1; }
	@echo "views: the check failed on the damaged views for the planted reasons alone, as it must"
