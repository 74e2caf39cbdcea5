# Layout checks of the routed etu, included by the top Makefile

FLOW_DIR ?= build/flow
LAYOUT_DB ?= $(FLOW_DIR)/6_final.odb
LAYOUT_SPEF ?= $(wildcard $(LAYOUT_DB:.odb=.spef))
CHECK_DIR ?= build/checks
CHECK_CORNERS := ss tt ff
CHECK_OPENROAD := openroad -no_init -threads 4 -exit

# Run one check script into its log, showing all but the tool's own notes
define check_run
set -o pipefail; env $(2) $(CHECK_OPENROAD) $(3) 2>&1 | tee $(CHECK_DIR)/logs/$(1).log | sed -e '/^\[INFO/d' -e '/^OpenROAD /d' -e '/^Features /d' -e '/^This program/d' -e '/^Components of/d'
endef

.PHONY: check-layout check-layout-bad

check-layout:
	@mkdir -p $(CHECK_DIR)/logs
	@status=0; \
	echo "== layout rules on $(LAYOUT_DB)"; \
	$(call check_run,layout,ETU_CHECK_DB=$(LAYOUT_DB) ETU_CHECK_REPORTS=$(CHECK_DIR),scripts/check_layout.tcl) \
	  || { status=1; echo "layout rules: exit with failure"; }; \
	for corner in $(CHECK_CORNERS); do \
	  echo "== clocks at $$corner"; \
	  $(call check_run,clocks_$$corner,ETU_CHECK_DB=$(LAYOUT_DB) ETU_CHECK_SPEF=$(LAYOUT_SPEF) ETU_CHECK_CORNER=$$corner ETU_CHECK_REPORTS=$(CHECK_DIR),scripts/check_clocks.tcl) \
	    || { status=1; echo "clocks at $$corner: exit with failure"; }; \
	done; \
	grep -h '^FAIL' $(CHECK_DIR)/logs/layout.log $(patsubst %,$(CHECK_DIR)/logs/clocks_%.log,$(CHECK_CORNERS)) || true; \
	if [ $$status -ne 0 ]; then echo "layout checks failed"; else echo "layout checks passed"; fi; \
	exit $$status

# Each check must fail on a copy of the database that breaks its rule
BAD_BASE ?= $(LAYOUT_DB)
BAD_DIR := $(CHECK_DIR)/bad
BAD_LAYOUT := utilization slvt_share hold_fix clock_layers padding reserved_tracks

check-layout-bad:
	@mkdir -p $(BAD_DIR)/logs
	@status=0; \
	expect_fail() { \
	  if [ $$1 -eq 0 ] || ! grep -q "^FAIL $$2" $(BAD_DIR)/logs/$$3.log; then \
	    echo "BAD INPUT MISSED $$2 ($$3)"; status=1; \
	  else \
	    echo "bad input caught: $$(grep -m1 "^FAIL $$2" $(BAD_DIR)/logs/$$3.log)"; \
	  fi; \
	}; \
	for case in $(BAD_LAYOUT) clock_skew; do \
	  echo "== building bad input $$case"; \
	  env ETU_BAD_BASE=$(BAD_BASE) ETU_BAD_CASE=$$case ETU_BAD_DB=$(BAD_DIR)/$$case.odb \
	    $(CHECK_OPENROAD) scripts/check_bad.tcl > $(BAD_DIR)/logs/build_$$case.log 2>&1 \
	    || { echo "BAD INPUT NOT BUILT $$case"; tail -3 $(BAD_DIR)/logs/build_$$case.log; status=1; }; \
	done; \
	for case in $(BAD_LAYOUT); do \
	  env ETU_CHECK_DB=$(BAD_DIR)/$$case.odb ETU_CHECK_REPORTS=$(BAD_DIR) \
	    $(CHECK_OPENROAD) scripts/check_layout.tcl > $(BAD_DIR)/logs/$$case.log 2>&1; \
	  expect_fail $$? $$case $$case; \
	done; \
	env ETU_CHECK_DB=$(BAD_DIR)/clock_skew.odb ETU_CHECK_SPEF=$(LAYOUT_SPEF) ETU_CHECK_CORNER=ss ETU_CHECK_REPORTS=$(BAD_DIR) \
	  $(CHECK_OPENROAD) scripts/check_clocks.tcl > $(BAD_DIR)/logs/clock_skew.log 2>&1; \
	expect_fail $$? "clock_skew tclk" clock_skew; \
	{ cat constraints/etu_func.sdc; echo 'set_max_transition -clock_path 5 [all_clocks]'; } > $(BAD_DIR)/clock_slew.sdc; \
	env ETU_CHECK_DB=$(BAD_BASE) ETU_CHECK_SPEF=$(LAYOUT_SPEF) ETU_CHECK_CORNER=ss ETU_CHECK_SDC=$(BAD_DIR)/clock_slew.sdc ETU_CHECK_REPORTS=$(BAD_DIR) \
	  $(CHECK_OPENROAD) scripts/check_clocks.tcl > $(BAD_DIR)/logs/clock_slew.log 2>&1; \
	expect_fail $$? "clock_pin_slew tclk" clock_slew; \
	env ETU_CHECK_DB=$(BAD_DIR)/missing.odb ETU_CHECK_REPORTS=$(BAD_DIR) \
	  $(CHECK_OPENROAD) scripts/check_layout.tcl > $(BAD_DIR)/logs/missing.log 2>&1; \
	expect_fail $$? database missing; \
	if [ $$status -ne 0 ]; then echo "some checks missed their bad input"; else echo "every check failed on its bad input"; fi; \
	exit $$status

# Clock-gating measurement: enable duty of each tclk register group on the workload, joined with the power
# table and clock nets of a signed-off block (GATING_SIGNOFF: its signoff output folder)
GATING_DIR ?= build/gating
GATING_SIGNOFF ?= build/signoff/etu
GATING_GATE_MASTER ?= ICGx4_ASAP7_75t_L
GATING_GATE_UW ?= 2.03
GATING_OPEN_UW ?= 1.44
GATING_SINKS ?= 16

.PHONY: gating-table

gating-table:
	@mkdir -p $(GATING_DIR)
	GATING_DIR=$(GATING_DIR) ETU_RTL="$(ETU_RTL)" yosys -q -c scripts/gating_regs.tcl > $(GATING_DIR)/yosys.log 2>&1 \
	  || { tail -20 $(GATING_DIR)/yosys.log; exit 1; }
	python3 scripts/gating_duty.py instrument $(GATING_DIR)
	GATING_DIR=$(GATING_DIR) GATING_GATE_MASTER=$(GATING_GATE_MASTER) sta -no_init -exit scripts/gating_gate_power.tcl 2>&1 | grep '^gate '
	$(TB_VERILATOR) --Mdir $(GATING_DIR)/obj $(GATING_DIR)/etu_counted.v $(TB_MODELS) $(TB_BENCH) > $(GATING_DIR)/build.log 2>&1 \
	  || { tail -20 $(GATING_DIR)/build.log; exit 1; }
	$(GATING_DIR)/obj/bench +test=workload +period_ns=1 +verilator+seed+1 > $(GATING_DIR)/workload.log 2>&1
	grep -q '^BENCH PASS' $(GATING_DIR)/workload.log
	ETU_ODB=$(GATING_SIGNOFF)/layout/final.odb ETU_OUT=$(GATING_DIR)/clock_nets.tsv \
	  openroad -no_init -threads 4 -exit scripts/gating_clock_nets.tcl > $(GATING_DIR)/clock_nets.log 2>&1
	python3 scripts/gating_duty.py table $(GATING_DIR) $(GATING_DIR)/workload.log $(GATING_SIGNOFF)/power/instances.tsv \
	  $(GATING_DIR)/clock_nets.tsv $(GATING_GATE_UW) $(GATING_OPEN_UW) $(GATING_SINKS) > $(GATING_DIR)/table.tsv
	tail -1 $(GATING_DIR)/table.tsv
