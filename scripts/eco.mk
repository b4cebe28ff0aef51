# A metal-only change on a released layout. The base is named by ECO_BASE, whose final
# DEF, rebuilt by the whole flow, must match eco/release_$(ECO_BASE).sha256. ECO_CHANGE
# names the registers that the change inverts, and ECO_PATCHES the RTL that goes with
# it, applied to a copy in $(ECO_DIR) whose design description names the copy.
# The defaults are the trial of release 1.3's spare plan, which turns conv_thr's reset
# value back to 256; it is no release.
ECO_BASE ?= 1.3
ECO_CHANGE ?= eco/trial_conv_thr_256.tcl
ECO_PATCHES ?= eco/trial_conv_thr_256.patch
ECO_DIR ?= build/eco
E := $(abspath $(ECO_DIR))
RELEASED_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_RTL_FILES := $(addprefix $(ECO_DIR)/,$(RELEASED_RTL_FILES))
ECO_DESIGN_JSON := $(ECO_DIR)/design.json

.PHONY: eco-rtl
eco-rtl: $(ECO_DESIGN_JSON)

$(E)/rtl.key: $(RELEASED_RTL_FILES) $(ECO_PATCHES) FORCE
	$(call key)
$(E)/rtl.done: $(E)/rtl.key
	@rm -rf $(E)/rtl
	@cp -r rtl $(E)/rtl
	@for patch in $(ECO_PATCHES); do \
	  patch --quiet --fuzz=0 -p1 -d $(E) < $$patch || { echo "$$patch does not apply"; exit 1; }; done
	@echo "eco: $(words $(ECO_PATCHES)) patch(es) applied to a copy of rtl/ in $(ECO_DIR)/rtl"
	@touch $@

$(ECO_DESIGN_JSON): design.json $(E)/rtl.done
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	design["files"] = [sys.argv[2] + "/" + name for name in design["files"]]; \
	json.dump(design, open(sys.argv[3], "w"), indent=2)' design.json $(ECO_DIR) $@

# the base layout, rebuilt by the whole flow, must be the one released
.PHONY: eco-base
eco-base: $(E)/base.checked
$(E)/base.checked: $(B)/final.odb eco/release_$(ECO_BASE).sha256
	@mkdir -p $(@D)
	@cd $(B) && sha256sum --quiet --check $(abspath eco/release_$(ECO_BASE).sha256) \
	  || { echo "eco: $(BUILD_DIR)/final.def is not release $(ECO_BASE)'s layout"; exit 1; }
	@echo "eco: $(BUILD_DIR)/final.def matches release $(ECO_BASE) ($$(cut -c1-12 eco/release_$(ECO_BASE).sha256))"
	@touch $@

# the change in metal on the base's routed database: the edit, the changed nets
# routed in a copy that holds every other wire, and their routing spliced back
.PHONY: eco-layout eco-gds
eco-layout: $(E)/final.odb
eco-gds: $(E)/final.gds
ECO_ENV := ECO_DIR=$(E) ECO_START=$(B)/final.odb ECO_HOOKS=$(abspath tools/eco_hooks.tcl) ECO_CHANGE=$(abspath $(ECO_CHANGE))

$(E)/layout.key: $(E)/base.checked $(B)/final.odb $(ECO_CHANGE) flow/metal_eco.tcl flow/metal_eco_finish.tcl \
  flow/eco_def.py tools/eco_hooks.tcl $(LATE_COMMON) $(FLOW_COMMON) FORCE
	$(call key)
$(E)/edited.def: $(E)/layout.key
	$(call run_layout,metal_eco,eco_edit,$(ECO_ENV) ECO_PART=edit)
$(E)/held.def: $(E)/edited.def
	python3 flow/eco_def.py hold --input $< --changed $(E)/changed_nets.txt --tech-lef $(TECH_LEF) --output $@
$(E)/routed.def: $(E)/held.def
	$(call run_layout,metal_eco,eco_route,$(ECO_ENV) ECO_PART=route)
$(E)/spliced.def: $(E)/routed.def
	python3 flow/eco_def.py splice --edited $(E)/edited.def --routed $< --changed $(E)/changed_nets.txt --output $@
$(E)/final.odb: $(E)/spliced.def
	$(call run_layout,metal_eco_finish,eco_final,$(ECO_ENV))

$(E)/final.gds: $(E)/final.odb flow/gds_merge.py flow/gds_layers.map $(SRAM_GDS) $(CELL_GDS)
	klayout -zz -r flow/gds_merge.py -rd def_file=$(E)/final.def -rd output=$@ \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF_RUN)" -rd gds="$(CELL_GDS) $(SRAM_GDS)" \
	  -rd layer_map=flow/gds_layers.map > $(E)/gds.log 2>&1 || { tail -20 $(E)/gds.log; exit 1; }
	@tail -3 $(E)/gds.log

# synthesis of the patched copy, which the sign-off's equivalence compares with
ECO_SYNTH_DIR := $(ECO_DIR)/synth
.PHONY: eco-synth
eco-synth: $(ECO_DESIGN_JSON)
	@$(MAKE) --no-print-directory BUILD_DIR=$(ECO_SYNTH_DIR) DESIGN_JSON=$(ECO_DESIGN_JSON) $(abspath $(ECO_SYNTH_DIR))/synth.v

# the changed layout's netlist against the patched copy, scan held off, in three proofs:
# the layout's netlist against a copy with the inverter pairs taken out, that copy
# against the synthesis of the patched RTL, and that synthesis against the RTL
ECO_EQUIVALENCE := $(E)/equivalence
.PHONY: eco-equivalence eco-equivalence-run
eco-equivalence: $(E)/final.def $(E)/synth/synth.v
	@mkdir -p $(ECO_EQUIVALENCE)
	python3 scripts/eco_normalize.py --netlist $(E)/final.func.v --registers $$(cat $(E)/inverted_registers.txt) \
	  --out $(ECO_EQUIVALENCE)/normalized.v
	sed -e 's/, scan_out);$$/);/' -e 's/^  output \[7:0\] scan_out;$$/  wire [7:0] scan_out;/' $(E)/synth/synth.v \
	  > $(ECO_EQUIVALENCE)/synth.v
	$(call run_netlist_equivalence,$(ECO_EQUIVALENCE)/normalized.v,$(E)/final.func.v,$(ECO_EQUIVALENCE)/layout)
	$(call run_netlist_equivalence,$(ECO_EQUIVALENCE)/synth.v,$(ECO_EQUIVALENCE)/normalized.v,\
	  $(ECO_EQUIVALENCE)/normalized,$(E)/synth/synth.hints)
	@$(MAKE) --no-print-directory DESIGN_JSON=$(ECO_DESIGN_JSON) BUILD_DIR=$(ECO_SYNTH_DIR) eco-equivalence-run
eco-equivalence-run:
	$(call run_equivalence,$(ECO_EQUIVALENCE)/synth.v,eco_synthesis)

# netlist of the changed layout for the gate-level runs
# The own checks run with the patched copy's design description, under which the rules of
# the layout would synthesize that copy, so they read the change's results as files only
$(E)/layout.v: $(E)/final.def scripts/layout_netlist.tcl
	@$(FLOW_ENV) CHECK_DEF=$(E)/final.def OUT=$@ openroad -exit -no_init scripts/layout_netlist.tcl \
	  > $(E)/layout.log 2>&1 || { tail -20 $(E)/layout.log; rm -f $@; exit 1; }

# the slew of the changed nets by the sign-off's electrical check, in a folder of its own
.PHONY: eco-electrical
eco-electrical: $(E)/final.gds $(E)/lib/$(SRAM).lef
	signoff run signoff/ceq.toml -D build=$(ECO_DIR) --only electrical --out build/signoff/eco-electrical -v \
	  > $(E)/electrical.log 2>&1; status=$$?; grep -E '^(PASS|FAIL|SIGNOFF)|slew' $(E)/electrical.log; exit $$status

# the views read the SRAM's run-time views beside the layout
$(E)/lib/%: $(B)/lib/%
	@mkdir -p $(@D)
	cp $< $@

# the first proof must fail on a copy that keeps one register's reset kind
.PHONY: eco-equivalence-test eco-equivalence-bad
eco-equivalence-test:
	$(call expect_failure,eco_equivalence,tests/cases/eco_equivalence/bad.expected,\
	  $(MAKE) --no-print-directory eco-equivalence-bad)
eco-equivalence-bad: $(E)/final.def
	@mkdir -p $(ECO_EQUIVALENCE)
	python3 scripts/eco_normalize.py --netlist $(E)/final.func.v --registers $$(cat $(E)/inverted_registers.txt) \
	  --keep-reset "$$(head -1 $(E)/inverted_registers.txt)" --out $(ECO_EQUIVALENCE)/bad_reset.v
	$(call run_netlist_equivalence,$(ECO_EQUIVALENCE)/bad_reset.v,$(E)/final.func.v,$(ECO_EQUIVALENCE)/bad_reset)

# the slew at ss of each changed net's pins, from that sign-off run's own layout and extraction
.PHONY: eco-slews eco-trial
eco-slews:
	@test -f build/signoff/eco-electrical/report.json || { echo "eco-slews: run make eco-electrical first"; exit 1; }
	@SIGNOFF_RUN=build/signoff/eco-electrical SLOW_LIB=$(SLOW_LIB) SRAM_LIB_KIT=$(SRAM_LIB_KIT) SDC_FUNC=$(SDC_FUNC) \
	  CHANGED=$(E)/changed_nets.txt OUT=$(E)/slews.txt openroad -exit -no_init scripts/eco_slews.tcl > $(E)/slews.log 2>&1 \
	  || { tail -20 $(E)/slews.log; exit 1; }
	@cat $(E)/slews.txt

# the trial of the spare plan, which make signoff does not run
eco-trial:
	$(MAKE) --no-print-directory eco-electrical
	$(MAKE) --no-print-directory eco-slews
