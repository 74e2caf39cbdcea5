# Hand-off views of etu, included by the top Makefile

HANDOFF_DIR ?= build/handoff
VIEWS := etu.gds etu.lef etu.v etu.spef etu_func.sdc etu_shift.sdc etu_ss.lib etu_tt.lib etu_ff.lib
VIEW_INPUTS := $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds flow/views.tcl flow/views.mk \
               constraints/etu_func.sdc constraints/etu_shift.sdc $(FLOW_COMMON)
VIEW_RUN = $(LOGGED) 'env ETU_HANDOFF=$(HANDOFF_DIR) $(1) $(OPENROAD) flow/views.tcl 2>&1 | tee $(FLOW_DIR)/logs/$(2).log'

.PHONY: handoff

handoff: $(HANDOFF_DIR)/etu.lef
	@for view in $(VIEWS); do test -s $(HANDOFF_DIR)/$$view || { echo "missing view $$view"; exit 1; }; done
	@echo "hand-off views in $(HANDOFF_DIR): $(VIEWS)"

$(HANDOFF_DIR)/views.key: flow-force $(FLOW_DIR)/6_final.gds
	$(call write_key,$(VIEW_INPUTS))

# The SPEF also serves the own layout checks; the timing models read the SDC without its driving cell
$(HANDOFF_DIR)/etu.lef: $(HANDOFF_DIR)/views.key
	@mkdir -p $(FLOW_DIR)/logs
	$(call VIEW_RUN,ETU_VIEW=spef,7_spef)
	cp $(FLOW_DIR)/6_final.spef $(HANDOFF_DIR)/etu.spef
	cp $(FLOW_DIR)/6_final.gds $(HANDOFF_DIR)/etu.gds
	$(call VIEW_RUN,ETU_VIEW=abstract,7_abstract)
	$(call VIEW_RUN,ETU_VIEW=sdc ETU_MODE=func,7_sdc_func)
	$(call VIEW_RUN,ETU_VIEW=sdc ETU_MODE=shift,7_sdc_shift)
	grep -v '^set_driving_cell' constraints/etu_func.sdc > $(HANDOFF_DIR)/model_func.sdc
	$(call VIEW_RUN,ETU_VIEW=lib ETU_CORNER=ss ETU_VIEW_SDC=$(HANDOFF_DIR)/model_func.sdc,7_lib_ss)
	$(call VIEW_RUN,ETU_VIEW=lib ETU_CORNER=tt ETU_VIEW_SDC=$(HANDOFF_DIR)/model_func.sdc,7_lib_tt)
	$(call VIEW_RUN,ETU_VIEW=lib ETU_CORNER=ff ETU_VIEW_SDC=$(HANDOFF_DIR)/model_func.sdc,7_lib_ff)
	@test $@ -nt $<
