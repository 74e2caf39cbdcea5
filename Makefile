# etu: RTL, bench, models, flow and sign-off

SHELL := bash
NUM_CORES ?= 8
SIGNOFF := signoff run signoff/etu.toml -j $(NUM_CORES) $(SIGNOFF_ARGS)

include flow/flow.mk
include eco/eco.mk
include flow/views.mk
include tb/tb.mk
include model/model.mk
-include scripts/checks.mk
-include tb/sims.mk

# The project's own checks on the routed block, beside the signoff command
OWN_CHECKS := check-layout scan-sim xsim

CI_MODES := func shift

.PHONY: ci ci-function ci-early $(CI_MODES:%=ci-floorplan-%) lint signoff signoff-1.0

# Checks of every landing. The function checks need only the sources, so they run beside the flow,
# and the floorplan check of each mode runs beside the early sign-off once placement is done.
ci:
	$(MAKE) --no-print-directory -j 4 -k ci-function $(CI_MODES:%=ci-floorplan-%) ci-early

# Clear MAKEFLAGS for signoff, which builds the bench with a make and job count of its own
ci-function:
	signoff validate signoff/etu_eco.toml
	MAKEFLAGS= $(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/ci-function

# check-floorplan, one session a mode
$(CI_MODES:%=ci-floorplan-%): ci-floorplan-%: place
	@mkdir -p $(FLOW_DIR)/logs
	$(LOGGED) 'ETU_CHECK_SDC=constraints/etu_$*.sdc $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/check_floorplan_$*.log'

ci-early: place
	MAKEFLAGS= $(SIGNOFF) --early $(FLOW_DIR)/3_place.odb --out build/signoff/ci-early

lint:
	verilator --lint-only -Wall --top-module etu $(ETU_RTL) tb/models/*.sv

# Whole sign-off: release 1.0's block to GDS, its clock-layer ECO, the ECO's hand-off views, the signoff command
# on the ECO's configuration and the project's own checks on the ECO's block. Every part runs, and the target
# fails if any part fails.
ECO_SIGNOFF := signoff run signoff/etu_eco.toml -j $(NUM_CORES) $(SIGNOFF_ARGS)
ECO_CHECK_VARS := FLOW_DIR=$(FLOW_DIR) LAYOUT_DB=$(ECO_DIR)/6_final.odb SCAN_ODB=$(ECO_DIR)/6_final.odb

# The signoff command reads none of the views, so it runs beside the views and the own checks, which read the
# views' SPEF; its output goes to build/signoff/etu_eco.log and is printed when it ends.
signoff:
	@status=0; \
	$(MAKE) eco-gds || exit 1; \
	mkdir -p build/signoff; \
	$(ECO_SIGNOFF) --out build/signoff/etu_eco > build/signoff/etu_eco.log 2>&1 & signoff_pid=$$!; \
	$(MAKE) handoff VIEW_DIR=$(ECO_DIR) || status=1; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) $$target $(ECO_CHECK_VARS) || { echo "own check failed: $$target"; status=1; }; \
	done; \
	cp $(CHECK_DIR)/clock_layers.txt $(HANDOFF_DIR)/clock_layers.txt || status=1; \
	cp $(CHECK_DIR)/logs/layout.log $(HANDOFF_DIR)/layout_checks.txt || status=1; \
	wait $$signoff_pid || { echo "signoff run failed"; status=1; }; \
	cat build/signoff/etu_eco.log; \
	exit $$status

# Sign-off of release 1.0's block alone, as its records give it
signoff-1.0:
	@status=0; \
	$(MAKE) gds || exit 1; \
	$(SIGNOFF) --out build/signoff/etu || status=1; \
	exit $$status
