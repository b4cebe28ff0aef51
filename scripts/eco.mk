# Release 1.2.1: a metal-only change on release 1.2's routed layout. The RTL stays as
# released; the patches in eco/ are applied to a copy in $(ECO_DIR), whose design
# description names the copy in place of rtl/.
ECO_DIR ?= build/eco
E := $(abspath $(ECO_DIR))
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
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

# release 1.2's layout, rebuilt by the whole flow, must be the one released
.PHONY: eco-base
eco-base: $(E)/base.checked
$(E)/base.checked: $(B)/final.odb eco/release_1.2.sha256
	@mkdir -p $(@D)
	@cd $(B) && sha256sum --quiet --check $(abspath eco/release_1.2.sha256) \
	  || { echo "eco: $(BUILD_DIR)/final.def is not release 1.2's layout"; exit 1; }
	@echo "eco: $(BUILD_DIR)/final.def matches release 1.2 ($$(cut -c1-12 eco/release_1.2.sha256))"
	@touch $@

# the change in metal on release 1.2's routed database: the edit, the changed nets
# routed in a copy that holds every other wire, and their routing spliced back
.PHONY: eco-layout eco-gds
eco-layout: $(E)/final.odb
eco-gds: $(E)/final.gds
ECO_ENV := ECO_DIR=$(E) ECO_START=$(B)/final.odb ECO_HOOKS=$(abspath tools/eco_hooks.tcl)

$(E)/layout.key: $(E)/base.checked $(B)/final.odb flow/metal_eco.tcl flow/metal_eco_finish.tcl flow/eco_def.py \
  tools/eco_hooks.tcl \
  $(LATE_COMMON) $(FLOW_COMMON) FORCE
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

# own checks that the change adds to those of every release
ECO_OWN_CHECKS := check-conv-reset check-conv-reset-gate gds-xor eco-equivalence

# the sign-off's function checks on the patched copy, for CI
.PHONY: eco-function
eco-function: $(ECO_DESIGN_JSON)
	signoff run signoff/ceq_eco.toml --only lock,design,bench --out build/signoff/ci-eco-function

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
