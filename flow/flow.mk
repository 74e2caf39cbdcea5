# Physical flow for etu, included by the top Makefile

NUM_CORES ?= 8
DESIGN_JSON ?= design.json
FLOW_DIR ?= build/flow
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

export NUM_CORES
export ETU_BUILD := $(FLOW_DIR)
export TMPDIR := /tmp
export ETU_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
export ETU_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
export ETU_SDC := constraints/etu_func.sdc

YOSYS := yosys
OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit
ECO_PYTHON := openroad -python -no_init -threads $(NUM_CORES)
LOGGED := bash -o pipefail -c

FLOW_COMMON := flow/settings.tcl flow/kit.tcl flow/lib.tcl flow/setup.tcl flow/report.tcl
SYNTH_INPUTS := $(ETU_RTL) flow/synth.tcl flow/synth_db.tcl flow/settings.tcl flow/kit.tcl flow/lib.tcl
FLOORPLAN_INPUTS := $(FLOW_DIR)/1_synth.odb flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl $(ETU_SDC) $(FLOW_COMMON)
PLACE_INPUTS := $(FLOW_DIR)/2_floorplan.odb flow/place.tcl flow/stitch.tcl flow/detail.tcl flow/scan.tcl $(ETU_SDC) $(FLOW_COMMON)
GROUTE_INPUTS := $(FLOW_DIR)/3_place.odb flow/groute.tcl $(FLOW_COMMON)
CTS_INPUTS := $(FLOW_DIR)/3_place.odb flow/cts.tcl flow/closure.tcl $(ETU_SDC) $(FLOW_COMMON)
GRT_INPUTS := $(FLOW_DIR)/4_cts.odb flow/clock_route.tcl flow/route.tcl flow/trunks.tcl flow/closure.tcl $(ETU_SDC) $(FLOW_COMMON)
# The trunks are routed first and alone, fenced below M5 but for a window at each pin, and every later route
# holds them (eco/: the scripts of release 1.1's clock-layer ECO, run here as flow stages)
TRUNK_SCRIPTS := eco/eco_lib.py flow/trunks.tcl
HELD_ROUTE := eco/neighbour_route.py eco/neighbour_route.sh $(TRUNK_SCRIPTS)
# A held route reads its pin access points from the database (detailed_route -no_pin_access), because the router
# crashed computing them with the trunks held as special nets; each ECO's new cells get theirs in a session of
# their own first (flow/pin_access.tcl), without which the router aborted in its guide processing (run hold-1e39dd2)
ECO_ROUTE := flow/pin_access.tcl $(HELD_ROUTE)
TRUNKS_INPUTS := $(FLOW_DIR)/5_1_grt.odb flow/pin_access.tcl eco/trunk_route.py eco/trunk_repair.py eco/trunk_repair.sh $(TRUNK_SCRIPTS) $(FLOW_COMMON)
DRT_INPUTS := $(FLOW_DIR)/5_2_trunks.odb $(HELD_ROUTE) flow/closure.tcl $(FLOW_COMMON)
ECO_INPUTS := $(FLOW_DIR)/5_2_route.odb flow/extract.tcl flow/eco.tcl $(ECO_ROUTE) flow/5_3_eco.unroute flow/closure.tcl $(ETU_SDC) $(FLOW_COMMON)
LAST_ECO_INPUTS := $(FLOW_DIR)/5_3_eco.odb flow/extract_stage.tcl flow/last_eco.tcl $(ECO_ROUTE) eco/clear.py eco/clear.sh flow/closure.tcl $(ETU_SDC) $(FLOW_COMMON)
FINAL_INPUTS := $(FLOW_DIR)/5_4_eco.odb flow/final.tcl flow/closure.tcl flow/flow.mk $(ETU_SDC) $(FLOW_COMMON)

# GDS streaming by the platform's layer setup and cell layouts; the fakeram macros have no layout
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach macro,fakeram_256x128 fakeram7_256x34 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Unzipped Liberty for Yosys and ABC
GZ_LIBS := $(notdir $(wildcard $(PLATFORM_LIB)/asap7sc7p5t_*_nldm_2*.lib.gz))
FLOW_LIBS := $(addprefix build/flow/lib/,$(GZ_LIBS:.gz=))

# Rewrite a stage's key only when the content of its inputs changes
define write_key
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: synth floorplan place groute cts trunks route final gds check-floorplan flow-clean flow-force

synth: $(FLOW_DIR)/1_synth.odb
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb
groute: $(FLOW_DIR)/4_groute.odb
cts: $(FLOW_DIR)/4_cts.odb
trunks: $(FLOW_DIR)/5_2_trunks.odb
route: $(FLOW_DIR)/5_2_route.odb
final: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds

flow-force:

build/flow/lib/%.lib: $(PLATFORM_LIB)/%.lib.gz
	@mkdir -p $(dir $@)
	zcat $< > $@

$(FLOW_DIR)/1_synth.key: flow-force
	$(call write_key,$(SYNTH_INPUTS))

$(FLOW_DIR)/2_floorplan.key: flow-force $(FLOW_DIR)/1_synth.odb
	$(call write_key,$(FLOORPLAN_INPUTS))

$(FLOW_DIR)/3_place.key: flow-force $(FLOW_DIR)/2_floorplan.odb
	$(call write_key,$(PLACE_INPUTS))

$(FLOW_DIR)/4_groute.key: flow-force $(FLOW_DIR)/3_place.odb
	$(call write_key,$(GROUTE_INPUTS))

$(FLOW_DIR)/4_cts.key: flow-force $(FLOW_DIR)/3_place.odb
	$(call write_key,$(CTS_INPUTS))

$(FLOW_DIR)/5_1_grt.key: flow-force $(FLOW_DIR)/4_cts.odb
	$(call write_key,$(GRT_INPUTS))

$(FLOW_DIR)/5_2_trunks.key: flow-force $(FLOW_DIR)/5_1_grt.odb
	$(call write_key,$(TRUNKS_INPUTS))

$(FLOW_DIR)/5_2_route.key: flow-force $(FLOW_DIR)/5_2_trunks.odb
	$(call write_key,$(DRT_INPUTS))

$(FLOW_DIR)/5_3_eco.key: flow-force $(FLOW_DIR)/5_2_route.odb
	$(call write_key,$(ECO_INPUTS))

$(FLOW_DIR)/5_4_eco.key: flow-force $(FLOW_DIR)/5_3_eco.odb
	$(call write_key,$(LAST_ECO_INPUTS))

$(FLOW_DIR)/6_final.key: flow-force $(FLOW_DIR)/5_4_eco.odb
	$(call write_key,$(FINAL_INPUTS))

$(FLOW_DIR)/1_synth.odb: $(FLOW_DIR)/1_synth.key | $(FLOW_LIBS)
	@mkdir -p $(FLOW_DIR)/logs
	$(YOSYS) -q -l $(FLOW_DIR)/logs/1_synth.log -c flow/synth.tcl
	$(LOGGED) '$(OPENROAD) flow/synth_db.tcl 2>&1 | tee $(FLOW_DIR)/logs/1_synth_db.log'
	@test -s $@

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.key
	@mkdir -p $(FLOW_DIR)/logs
	$(LOGGED) '$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/2_floorplan.log'
	@test $@ -nt $<

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_place.key
	@mkdir -p $(FLOW_DIR)/logs
	$(LOGGED) '$(OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW_DIR)/logs/3_1_global.log'
	$(LOGGED) '$(OPENROAD) flow/stitch.tcl 2>&1 | tee $(FLOW_DIR)/logs/3_2_scan.log'
	$(LOGGED) '$(OPENROAD) flow/detail.tcl 2>&1 | tee $(FLOW_DIR)/logs/3_place.log'
	@test $@ -nt $<

$(FLOW_DIR)/4_groute.odb: $(FLOW_DIR)/4_groute.key
	@mkdir -p $(FLOW_DIR)/logs
	$(LOGGED) '$(OPENROAD) flow/groute.tcl 2>&1 | tee $(FLOW_DIR)/logs/4_groute.log'
	@test $@ -nt $<

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.key
	@mkdir -p $(FLOW_DIR)/logs
	$(LOGGED) '$(OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW_DIR)/logs/4_cts.log'
	@test $@ -nt $<

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/5_1_grt.key
	@mkdir -p $(FLOW_DIR)/logs
	$(LOGGED) '$(OPENROAD) flow/clock_route.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_1_clock.log'
	$(LOGGED) '$(OPENROAD) flow/route.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_1_grt.log'
	@test $@ -nt $<

# Pin access with every net a normal net, then the trunks alone, then the trunks that left wire past the reach
$(FLOW_DIR)/5_2_trunks.odb: $(FLOW_DIR)/5_2_trunks.key
	@mkdir -p $(FLOW_DIR)/logs
	$(LOGGED) 'ETU_ACCESS_IN=5_1_grt ETU_ACCESS_OUT=5_2_access $(OPENROAD) flow/pin_access.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_2_access.log'
	$(LOGGED) 'ETU_ECO_START=$(FLOW_DIR)/5_2_access.odb ETU_TRUNK_OUT=5_2_trunk_route $(ECO_PYTHON) eco/trunk_route.py 2>&1 | tee $(FLOW_DIR)/logs/5_2_trunk_route.log'
	ETU_TRUNK_FIRST=5_2_trunk_route ETU_TRUNK_OUT=5_2_trunks eco/trunk_repair.sh
	@test $@ -nt $<

# Every other net, the trunks held
$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_2_route.key
	@mkdir -p $(FLOW_DIR)/logs
	ETU_ECO_IN=5_2_trunks eco/neighbour_route.sh 5_2_route
	@test $@ -nt $<

$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_3_eco.key
	@mkdir -p $(FLOW_DIR)/logs
	$(LOGGED) '$(OPENROAD) flow/extract.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_3_extract.log'
	$(LOGGED) '$(OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_3_eco.log'
	$(LOGGED) 'ETU_ACCESS_IN=5_3_eco_placed ETU_ACCESS_OUT=5_3_eco_access $(OPENROAD) flow/pin_access.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_3_access.log'
	ETU_ECO_IN=5_3_eco_access ETU_KNOWN_UNROUTE=flow/5_3_eco.unroute eco/neighbour_route.sh 5_3_eco
	@test $@ -nt $<

# The last ECO, then the router's check of the whole block and a route of any net too close to a trunk by the
# end-of-line and corner rules, with a keep-out around the trunk (eco/clear.sh)
$(FLOW_DIR)/5_4_eco.odb: $(FLOW_DIR)/5_4_eco.key
	@mkdir -p $(FLOW_DIR)/logs
	$(LOGGED) 'ETU_EXTRACT_STAGE=5_3_eco $(OPENROAD) flow/extract_stage.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_4_extract.log'
	$(LOGGED) '$(OPENROAD) flow/last_eco.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_4_eco.log'
	$(LOGGED) 'ETU_ACCESS_IN=5_4_eco_placed ETU_ACCESS_OUT=5_4_eco_access $(OPENROAD) flow/pin_access.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_4_access.log'
	ETU_ECO_IN=5_4_eco_access eco/neighbour_route.sh 5_4_held
	ETU_CLEAR_FIRST=5_4_held ETU_CLEAR_RESULT=5_4_eco eco/clear.sh
	@test $@ -nt $<

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.key
	@mkdir -p $(FLOW_DIR)/logs
	$(LOGGED) 'ETU_ROUTED=5_4_eco $(OPENROAD) flow/final.tcl 2>&1 | tee $(FLOW_DIR)/logs/6_final.log'
	@test $@ -nt $<

# The layer setup finds its LEFs relative to the DEF's folder.
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FLOW_DIR)/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(FLOW_DIR)
	$(LOGGED) 'GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=$(ETU_TOP) -rd in_def=$(FLOW_DIR)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_DIR)/logs/6_gds.log'
	@test $@ -nt $<

# One session a mode, since each reads its own SDC
check-floorplan: $(FLOW_DIR)/3_place.odb
	@mkdir -p $(FLOW_DIR)/logs
	$(LOGGED) 'ETU_CHECK_SDC=constraints/etu_func.sdc $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/check_floorplan_func.log'
	$(LOGGED) 'ETU_CHECK_SDC=constraints/etu_shift.sdc $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/check_floorplan_shift.log'

flow-clean:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.key $(FLOW_DIR)/*.v $(FLOW_DIR)/reports $(FLOW_DIR)/logs
