DESIGN_JSON ?= design.json
BUILD_DIR ?= build/flow
THREADS ?= 8
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

B := $(abspath $(BUILD_DIR))
json = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))[sys.argv[2]]; print(value if isinstance(value, str) else " ".join(value))' $(DESIGN_JSON) $(1))
ifeq ($(wildcard $(DESIGN_JSON)),)
$(error $(DESIGN_JSON) is missing: it names the top module and the RTL files)
endif
TOP := $(call json,top)
RTL_FILES := $(call json,files)

SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIB_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LIB := $(B)/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef
TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
SDC_FUNC := $(abspath constraints/func.sdc)
SDC_SHIFT := $(abspath constraints/shift.sdc)
SDC_CAPTURE := $(abspath constraints/capture.sdc)

FLOW_COMMON := flow/settings.tcl flow/setup.tcl constraints/func.sdc $(SRAM_LIB)
FLOW_ENV := FLOW_DIR=$(abspath flow) BUILD_DIR=$(B) DESIGN_TOP=$(TOP) SRAM_LIB=$(SRAM_LIB) SDC_FUNC=$(SDC_FUNC) \
  THREADS=$(THREADS)

include tools/flow.mk

.DELETE_ON_ERROR:

.PHONY: ci bench cases synth floorplan scan pdn place-global place image ci-flow check-tests clean-flow FORCE
synth: $(B)/synth.v
floorplan: $(B)/2_floorplan.odb
scan: $(B)/3_scan.odb
pdn: $(B)/4_pdn.odb
place-global: $(B)/5_1_global.odb
place: $(B)/5_place.odb
image: $(B)/placed.png

# A stage runs again when the content of its inputs changes. Each key file holds a
# hash of the inputs and is rewritten only when that hash moves.
define key
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

$(SRAM_LIB): $(SRAM_LIB_KIT)
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

$(B)/synth.key: $(RTL_FILES) tools/synth.tcl constraints/func.sdc $(SRAM_LIB) FORCE
	$(call key,$(TOP) $(RTL_FILES))
$(B)/synth.v: $(B)/synth.key
	$(run_synthesis)

$(B)/floorplan.key: $(B)/synth.v flow/floorplan.tcl flow/pins.tsv $(FLOW_COMMON) FORCE
	$(call key,$(CORE_SIZE))
$(B)/2_floorplan.odb: $(B)/floorplan.key
	$(call run_layout,floorplan,2_floorplan)

$(B)/scan.key: $(B)/2_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(call key)
$(B)/3_scan.odb: $(B)/scan.key
	$(call run_layout,scan_swap,3_scan)

$(B)/pdn.key: $(B)/3_scan.odb flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(call key)
$(B)/4_pdn.odb: $(B)/pdn.key
	$(call run_layout,pdn,4_pdn)

$(B)/place_global.key: $(B)/4_pdn.odb flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) FORCE
	$(call key)
$(B)/5_1_global.odb: $(B)/place_global.key
	$(call run_layout,place,5_1_global,PLACE_PART=global)

$(B)/place.key: $(B)/5_1_global.odb flow/place.tcl flow/spares.tcl flow/spare_legs.tcl flow/spare_sites.py flow/leg_reach.tsv $(FLOW_COMMON) FORCE
	$(call key)
$(B)/5_place.odb: $(B)/place.key
	$(call run_layout,place,5_place,PLACE_PART=detail)

$(B)/placed.png: $(B)/5_place.odb flow/image.tcl
	$(FLOW_ENV) IMAGE_DEF=$(B)/5_place.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/image.tcl > $(B)/image.log 2>&1 || { tail -20 $(B)/image.log; exit 1; }

# synthesis through global placement, then the checks that hold it
ci-flow: $(B)/5_1_global.odb check-tests
	$(call run_layout,check,5_1_global_check_shift,CHECK_STAGE=5_1_global CHECK_LEGAL=0 CHECK_SDC=$(SDC_SHIFT))
	$(call run_layout,check,5_1_global_check,CHECK_STAGE=5_1_global CHECK_LEGAL=0 CHECK_SDC=$(SDC_FUNC) \
	  CHECK_NETLIST=$(B)/5_1_global.func.v)
	$(call run_equivalence,$(B)/5_1_global.func.v,5_1_global)
	signoff run signoff/ceq.toml --early $(BUILD_DIR)/5_1_global.def
	python3 scripts/check_floorplan.py --def $(B)/5_1_global.def --settings flow/settings.tcl --scan-chains

clean-flow:
	rm -rf $(B)

# the test command of the README
ci:
	scripts/ci.sh

bench:
	tb/run.sh

cases:
	python3 model/gen_cases.py

# the floorplan check must fail on its bad case, with each expected miss
check-tests:
	@mkdir -p $(B)
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan/bad.def --settings flow/settings.tcl \
	  --scan-chains > $(B)/bad_floorplan.out; then echo "check_floorplan passed its bad case"; exit 1; fi
	@while read -r line; do grep -qF "$$line" $(B)/bad_floorplan.out || { echo "missed: $$line"; exit 1; }; done \
	  < tests/cases/floorplan/bad.expected
	@echo "check_floorplan: bad case fails as expected"

# clock trees, routing, fill and the layout's views
SRAM_LEF_RUN := $(B)/lib/$(SRAM).lef
SRAM_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
FLOW_ENV += SRAM_LEF=$(SRAM_LEF_RUN) SDC_SHIFT=$(SDC_SHIFT) SDC_CAPTURE=$(SDC_CAPTURE)
LATE_COMMON := flow/scenes.tcl constraints/shift.sdc constraints/capture.sdc $(SRAM_LEF_RUN)

.PHONY: cts route-global route eco finish gds routed-image signoff
cts: $(B)/6_cts.odb
route-global: $(B)/7_1_global.odb
route: $(B)/7_route.odb
eco: $(B)/8_eco.odb
finish: $(B)/final.odb
gds: $(B)/final.gds
routed-image: runs/routed.png

# the kit's sram lef has no antenna figures, so every input gets a gate area
$(SRAM_LEF_RUN): $(SRAM_LEF)
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@
$(B)/floorplan.key: $(SRAM_LEF_RUN)

$(B)/cts.key: $(B)/5_place.odb flow/cts.tcl flow/skew_schedule.tcl flow/spare_legs.tcl flow/leg_reach.tsv $(LATE_COMMON) $(FLOW_COMMON) FORCE
	$(call key)
$(B)/6_cts.odb: $(B)/cts.key
	$(call run_layout,cts,6_cts)

$(B)/route_global.key: $(B)/6_cts.odb flow/route.tcl $(LATE_COMMON) $(FLOW_COMMON) FORCE
	$(call key)
$(B)/7_1_global.odb: $(B)/route_global.key
	$(call run_layout,route,7_1_global,ROUTE_PART=global)

$(B)/route.key: $(B)/7_1_global.odb flow/route.tcl $(LATE_COMMON) $(FLOW_COMMON) FORCE
	$(call key)
$(B)/7_route.odb: $(B)/route.key
	$(call run_layout,route,7_route,ROUTE_PART=detail)

$(B)/eco.key: $(B)/7_route.odb flow/eco.tcl $(LATE_COMMON) $(FLOW_COMMON) FORCE
	$(call key)
$(B)/8_eco.odb: $(B)/eco.key
	$(call run_layout,eco,8_eco)

$(B)/finish.key: $(B)/8_eco.odb flow/finish.tcl $(LATE_COMMON) $(FLOW_COMMON) FORCE
	$(call key)
$(B)/final.odb: $(B)/finish.key
	$(call run_layout,finish,final)

$(B)/final.gds: $(B)/final.odb flow/gds_merge.py flow/gds_layers.map $(SRAM_GDS) $(CELL_GDS)
	klayout -zz -r flow/gds_merge.py -rd def_file=$(B)/final.def -rd output=$@ \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF_RUN)" -rd gds="$(CELL_GDS) $(SRAM_GDS)" \
	  -rd layer_map=flow/gds_layers.map > $(B)/gds.log 2>&1 || { tail -20 $(B)/gds.log; exit 1; }
	@tail -3 $(B)/gds.log

# the small picture at the top of the README
runs/layout_small.png: runs/routed.png
	convert $< -resize 480x $@

runs/routed.png: $(B)/final.odb flow/image_routed.tcl
	$(FLOW_ENV) IMAGE_DEF=$(B)/final.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/image_routed.tcl > $(B)/image_routed.log 2>&1 || { tail -20 $(B)/image_routed.log; exit 1; }

ifneq ($(wildcard scripts/checks.mk),)
include scripts/checks.mk
endif
include scripts/views.mk
include scripts/handoff.mk
include scripts/margin.mk
include scripts/eco.mk
include scripts/conv_reset.mk
include scripts/burst_restart.mk
include scripts/status_decision.mk
include scripts/eco_compare.mk
include scripts/spare_reach.mk
include scripts/sram_pins.mk
include sram/views.mk
include sram/check_arcs.mk
include sram/held_row.mk
include sram/extracted.mk

# the whole sign-off on the final layout, then the project's own checks; both verdicts
# are printed, and the target fails if either failed. A release run sets
# SIGNOFF_FLAGS=--release, which the sign-off takes without --record.
SIGNOFF_FLAGS ?= --record
signoff: $(B)/final.gds
	@status=0; signoff run signoff/ceq.toml -D build=$(BUILD_DIR) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) own-checks || status=1; exit $$status
