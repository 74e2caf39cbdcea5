# Hand-off views of etu, included by the top Makefile

HANDOFF_DIR ?= build/handoff

# The block handed off is the flow's
VIEW_DIR ?= $(FLOW_DIR)
VIEWS := etu.gds etu.lef etu.v etu.spef etu_func.sdc etu_shift.sdc etu_ss.lib etu_tt.lib etu_ff.lib \
         etu_shift_ss.lib etu_shift_ff.lib
VIEW_INPUTS := $(VIEW_DIR)/6_final.odb $(VIEW_DIR)/6_final.gds flow/views.tcl flow/timing_model.tcl flow/views.mk \
               constraints/etu_func.sdc constraints/etu_shift.sdc $(FLOW_COMMON)
VIEW_RUN = $(LOGGED) 'env ETU_BUILD=$(VIEW_DIR) ETU_HANDOFF=$(HANDOFF_DIR) $(1) $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEW_DIR)/logs/$(2).log'

.PHONY: handoff handoff-trial

handoff: $(HANDOFF_DIR)/etu.lef
	@for view in $(VIEWS); do test -s $(HANDOFF_DIR)/$$view || { echo "missing view $$view"; exit 1; }; done
	@echo "hand-off views in $(HANDOFF_DIR): $(VIEWS)"

$(HANDOFF_DIR)/views.key: flow-force $(VIEW_DIR)/6_final.gds
	$(call write_key,$(VIEW_INPUTS))

# The SPEF also serves the own layout checks; the timing models read the written SDC of their mode
$(HANDOFF_DIR)/etu.lef: $(HANDOFF_DIR)/views.key
	@mkdir -p $(VIEW_DIR)/logs
	$(call VIEW_RUN,ETU_VIEW=spef,7_spef)
	cp $(VIEW_DIR)/6_final.spef $(HANDOFF_DIR)/etu.spef
	cp $(VIEW_DIR)/6_final.gds $(HANDOFF_DIR)/etu.gds
	$(call VIEW_RUN,ETU_VIEW=abstract,7_abstract)
	$(call VIEW_RUN,ETU_VIEW=sdc ETU_MODE=func,7_sdc_func)
	$(call VIEW_RUN,ETU_VIEW=sdc ETU_MODE=shift,7_sdc_shift)
	$(call VIEW_RUN,ETU_VIEW=lib ETU_MODE=func ETU_CORNER=ss,7_lib_ss)
	$(call VIEW_RUN,ETU_VIEW=lib ETU_MODE=func ETU_CORNER=tt,7_lib_tt)
	$(call VIEW_RUN,ETU_VIEW=lib ETU_MODE=func ETU_CORNER=ff,7_lib_ff)
	$(call VIEW_RUN,ETU_VIEW=lib ETU_MODE=shift ETU_CORNER=ss,7_lib_shift_ss)
	$(call VIEW_RUN,ETU_VIEW=lib ETU_MODE=shift ETU_CORNER=ff,7_lib_shift_ff)
	@test $@ -nt $<

# Trial of the views as a top reads them: the abstract placed in a larger die, and each timing model
# in a wrapper against the routed netlist, one corner a session. Run it after make handoff.
TRIAL_DIR ?= build/handoff-trial
TRIAL_TIMING := func:ss func:tt func:ff shift:ss shift:ff
STA := sta -no_init -no_splash -exit

handoff-trial: | $(FLOW_LIBS)
	@mkdir -p $(TRIAL_DIR)/logs
	@rm -f $(TRIAL_DIR)/slack_*.txt $(TRIAL_DIR)/compare*.txt
	@status=0; \
	echo "== abstract of $(HANDOFF_DIR)"; \
	$(LOGGED) 'env ETU_HANDOFF=$(HANDOFF_DIR) ETU_TRIAL_DIR=$(TRIAL_DIR) $(OPENROAD) scripts/handoff_trial.tcl 2>&1 | tee $(TRIAL_DIR)/logs/abstract.log' \
	  || { echo "handoff-trial: abstract failed"; status=1; }; \
	for pair in $(TRIAL_TIMING); do \
	  mode=$${pair%:*}; corner=$${pair#*:}; \
	  for view in model netlist; do \
	    echo "== $$view, mode $$mode at $$corner"; \
	    $(LOGGED) "env ETU_HANDOFF=$(HANDOFF_DIR) ETU_TRIAL_DIR=$(TRIAL_DIR) ETU_TRIAL_VIEW=$$view ETU_TRIAL_MODE=$$mode ETU_TRIAL_CORNER=$$corner \
	      $(STA) scripts/handoff_sta.tcl 2>&1 | tee $(TRIAL_DIR)/logs/$${view}_$${mode}_$${corner}.log" \
	      || { echo "handoff-trial: $$view of mode $$mode at $$corner failed"; status=1; continue 2; }; \
	  done; \
	done; \
	compared=""; \
	for pair in $(TRIAL_TIMING); do \
	  test -s $(TRIAL_DIR)/compare_$${pair/:/_}.txt && compared="$$compared $(TRIAL_DIR)/compare_$${pair/:/_}.txt"; \
	done; \
	if [ -n "$$compared" ]; then \
	  awk 'FNR > 1 || NR == 1' $$compared > $(TRIAL_DIR)/compare.txt; \
	  echo "== worst port slacks in ps, model against netlist"; \
	  cat $(TRIAL_DIR)/compare.txt; \
	fi; \
	if [ $$status -ne 0 ]; then echo "handoff-trial failed"; else echo "handoff-trial: every view read"; fi; \
	exit $$status
