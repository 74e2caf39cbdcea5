# etu: RTL, bench, models, flow and sign-off

SHELL := bash
NUM_CORES ?= 8
SIGNOFF := signoff run signoff/etu.toml -j $(NUM_CORES) $(SIGNOFF_ARGS)

include flow/flow.mk
include flow/views.mk
include tb/tb.mk
include model/model.mk
-include scripts/checks.mk
-include tb/sims.mk

# The project's own checks on the routed block, beside the signoff command
OWN_CHECKS := check-layout scan-sim xsim

CI_MODES := func shift

.PHONY: ci ci-function ci-early $(CI_MODES:%=ci-floorplan-%) lint signoff

# Checks of every landing. The function checks need only the sources, so they run beside the flow,
# and the floorplan check of each mode runs beside the early sign-off once placement is done.
ci:
	$(MAKE) --no-print-directory -j 4 -k ci-function $(CI_MODES:%=ci-floorplan-%) ci-early

# Clear MAKEFLAGS for signoff, which builds the bench with a make and job count of its own
ci-function:
	signoff validate signoff/etu.toml
	MAKEFLAGS= $(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/ci-function

# check-floorplan, one session a mode
$(CI_MODES:%=ci-floorplan-%): ci-floorplan-%: place
	@mkdir -p $(FLOW_DIR)/logs
	$(LOGGED) 'ETU_CHECK_SDC=constraints/etu_$*.sdc $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/check_floorplan_$*.log'

ci-early: place
	MAKEFLAGS= $(SIGNOFF) --early $(FLOW_DIR)/3_place.odb --out build/signoff/ci-early

lint:
	verilator --lint-only -Wall --top-module etu $(ETU_RTL) tb/models/*.sv

# Whole sign-off: the block to GDS (its trunks routed first and held, stages 5_2 to 5_4), its hand-off views,
# the signoff command and the project's own checks on that block. Every part runs, and the target fails if any
# part fails. The signoff command reads none of the views, so it runs beside the views and the own checks,
# which read the views' SPEF; its output goes to build/signoff/etu.log and is printed when it ends.
signoff:
	@status=0; \
	$(MAKE) gds || exit 1; \
	mkdir -p build/signoff; \
	$(SIGNOFF) --out build/signoff/etu > build/signoff/etu.log 2>&1 & signoff_pid=$$!; \
	$(MAKE) handoff || status=1; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) $$target || { echo "own check failed: $$target"; status=1; }; \
	done; \
	cp $(CHECK_DIR)/clock_layers.txt $(HANDOFF_DIR)/clock_layers.txt || status=1; \
	cp $(CHECK_DIR)/logs/layout.log $(HANDOFF_DIR)/layout_checks.txt || status=1; \
	wait $$signoff_pid || { echo "signoff run failed"; status=1; }; \
	cat build/signoff/etu.log; \
	exit $$status
