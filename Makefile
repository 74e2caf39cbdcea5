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

.PHONY: ci ci-function ci-early lint signoff

# checks of every landing
ci: ci-function place check-floorplan ci-early

ci-function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/ci-function

ci-early: place
	$(SIGNOFF) --early $(FLOW_DIR)/3_place.odb --out build/signoff/ci-early

lint:
	verilator --lint-only -Wall --top-module etu $(ETU_RTL) tb/models/*.sv

# Whole sign-off: the block to GDS and its hand-off views, the signoff command and the project's own checks.
# Every part runs, and the target fails if any part fails.
signoff:
	@status=0; \
	$(MAKE) gds || exit 1; \
	$(MAKE) handoff || status=1; \
	$(SIGNOFF) --out build/signoff/etu || status=1; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) $$target || { echo "own check failed: $$target"; status=1; }; \
	done; \
	cp $(CHECK_DIR)/clock_layers.txt $(HANDOFF_DIR)/clock_layers.txt || status=1; \
	cp $(CHECK_DIR)/logs/layout.log $(HANDOFF_DIR)/layout_checks.txt || status=1; \
	exit $$status
