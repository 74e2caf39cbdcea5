# Clock-layer ECO on the routed etu, included by the top Makefile
#
# The ECO starts from the final database that the flow builds (release 1.0) and changes only
# wires and vias: the clock trunks are routed again on M5 and M6 with via stacks at their pins,
# the trunks left with markers once more, the nets beside the new trunks around them, and the nets
# that the router's check then finds too close to a trunk once more, with a keep-out around it.

ECO_DIR ?= build/eco
ECO_START := $(FLOW_DIR)/6_final.odb
ECO_RUN = $(LOGGED) 'env ETU_BUILD=$(ECO_DIR) $(1) 2>&1 | tee $(ECO_DIR)/logs/$(2).log'
ECO_COMMON := eco/eco_lib.py flow/lib.tcl flow/kit.tcl flow/settings.tcl flow/trunks.tcl

TRUNK_INPUTS := $(ECO_START) eco/trunk_route.py $(ECO_COMMON)
REPAIR_INPUTS := $(ECO_DIR)/7_1_trunks.odb eco/trunk_repair.py eco/trunk_repair.sh $(ECO_COMMON)
NEIGHBOUR_INPUTS := $(ECO_DIR)/7_2_trunks.odb eco/neighbour_route.py eco/neighbour_route.sh $(ECO_COMMON)
CLEAR_INPUTS := $(ECO_DIR)/7_3_route.odb eco/clear.py eco/clear.sh $(wildcard eco/7_4_clear_*.unroute) $(ECO_COMMON)
ECO_FINAL_INPUTS := $(ECO_DIR)/7_4_clear.odb eco/final.tcl $(ECO_COMMON)

.PHONY: eco eco-gds

eco: $(ECO_DIR)/6_final.odb
eco-gds: $(ECO_DIR)/6_final.gds

$(ECO_DIR)/7_1_trunks.key: flow-force $(ECO_START)
	$(call write_key,$(TRUNK_INPUTS))

$(ECO_DIR)/7_2_trunks.key: flow-force $(ECO_DIR)/7_1_trunks.odb
	$(call write_key,$(REPAIR_INPUTS))

$(ECO_DIR)/7_3_route.key: flow-force $(ECO_DIR)/7_2_trunks.odb
	$(call write_key,$(NEIGHBOUR_INPUTS))

$(ECO_DIR)/7_4_clear.key: flow-force $(ECO_DIR)/7_3_route.odb
	$(call write_key,$(CLEAR_INPUTS))

$(ECO_DIR)/6_final.key: flow-force $(ECO_DIR)/7_4_clear.odb
	$(call write_key,$(ECO_FINAL_INPUTS))

# Trunks alone, every other net held
$(ECO_DIR)/7_1_trunks.odb: $(ECO_DIR)/7_1_trunks.key
	@mkdir -p $(ECO_DIR)/logs
	$(call ECO_RUN,ETU_ECO_START=$(ECO_START) $(ECO_PYTHON) eco/trunk_route.py,7_1_trunks)
	@test $@ -nt $<

# The trunks that the first route left with markers, again
$(ECO_DIR)/7_2_trunks.odb: $(ECO_DIR)/7_2_trunks.key
	@mkdir -p $(ECO_DIR)/logs
	ETU_BUILD=$(ECO_DIR) eco/trunk_repair.sh
	@test $@ -nt $<

# Nets beside the trunks, the trunks held
$(ECO_DIR)/7_3_route.odb: $(ECO_DIR)/7_3_route.key
	@mkdir -p $(ECO_DIR)/logs
	ETU_BUILD=$(ECO_DIR) eco/neighbour_route.sh 7_3_route
	@test $@ -nt $<

# Nets too close to a trunk by the end-of-line and corner rules, again with a keep-out around the trunk
$(ECO_DIR)/7_4_clear.odb: $(ECO_DIR)/7_4_clear.key
	@mkdir -p $(ECO_DIR)/logs
	ETU_BUILD=$(ECO_DIR) eco/clear.sh
	@test $@ -nt $<

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_final.key
	@mkdir -p $(ECO_DIR)/logs
	$(call ECO_RUN,ETU_ROUTED=7_4_clear $(OPENROAD) eco/final.tcl,6_final)
	@test $@ -nt $<

# The layer setup finds its LEFs relative to the DEF's folder.
$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_DIR)/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(ECO_DIR)
	$(LOGGED) 'GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=$(ETU_TOP) -rd in_def=$(ECO_DIR)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_DIR)/logs/6_gds.log'
	@test $@ -nt $<
