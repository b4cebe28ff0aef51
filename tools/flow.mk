SYNTHESIS := gatesyn
LAYOUT := laypnr -exit
EQUIVALENCE := eqcheck

# routed repair and the wiring check, which the flow calls by step
LAYOUT_HOOKS := $(abspath tools/layout_hooks.tcl)
FLOW_ENV += LAYOUT_HOOKS=$(LAYOUT_HOOKS)
FLOW_COMMON += tools/layout_hooks.tcl

define run_synthesis
	@echo "synthesis: $(TOP)"
	@BUILD_DIR=$(B) THREADS=$(THREADS) DESIGN_TOP=$(TOP) RTL_FILES="$(RTL_FILES)" SDC_FUNC=$(SDC_FUNC) \
	  SLOW_LIB=$(SLOW_LIB) SRAM_LIB=$(SRAM_LIB) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) \
	  $(SYNTHESIS) tools/synth.tcl > $(B)/synth.log 2>&1 || { tail -30 $(B)/synth.log; exit 1; }
	@grep -E '^Note: \[FLOW-040\]' $(B)/synth.log || true
endef

# $(1) flow script, $(2) stage name, $(3) more variables
define run_layout
	@echo "layout: $(1) -> $(2)"
	@$(FLOW_ENV) $(3) $(LAYOUT) flow/$(1).tcl > $(B)/$(2).log 2>&1 || { tail -40 $(B)/$(2).log; exit 1; }
endef

# a layout netlist $(1) of stage $(2) against the RTL, scan held off and scan outputs
# removed; the checker wants a real folder with its inputs one level down
define run_equivalence
	@echo "equivalence: $(2) against the RTL"
	@set -e; folder=$$(realpath $(B))/equivalence_$(2); rm -rf $$folder; mkdir -p $$folder/in; \
	$(SYNTHESIS) ref --top $(TOP) --lib $(SLOW_LIB) --lib $(SRAM_LIB) --remove-port scan_out \
	  --findings $$folder/in/ref.findings -o $$folder/in/ref.v $(RTL_FILES) > $$folder/ref.log 2>&1 \
	  || { tail -20 $$folder/ref.log; exit 1; }; \
	cp $(1) $$folder/in/net.v; rm -rf $$folder/in/hints; cp -r $(B)/synth.hints $$folder/in/hints; \
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@SLOW_LIB@|$(SLOW_LIB)|g' -e "s|@SRAM_LIB@|$$(realpath $(SRAM_LIB))|g" \
	  tools/eqcheck.yaml > $$folder/job.yaml; \
	cd $$folder; $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; exit 1; }; \
	tail -1 eqcheck.log
endef

# every tool that the flow and CI call must be installed
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTHESIS) $(firstword $(LAYOUT)) $(EQUIVALENCE) signoff verilator openroad python3; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@echo "tools present"

# cell count by unit at LANES = 3 and 4, for the sizing decision
.PHONY: count
count: $(SRAM_LIB)
	@for lanes in 3 4; do \
	  mkdir -p $(B)/count$$lanes; \
	  BUILD_DIR=$(B)/count$$lanes LANES=$$lanes DESIGN_TOP=$(TOP) RTL_FILES="$(RTL_FILES)" SDC_FUNC=$(SDC_FUNC) \
	    SLOW_LIB=$(SLOW_LIB) SRAM_LIB=$(SRAM_LIB) TECH_LEF=$(TECH_LEF) SRAM_LEF=$(SRAM_LEF) \
	    $(SYNTHESIS) tools/count.tcl > $(B)/count$$lanes/count.log 2>&1 || { tail -20 $(B)/count$$lanes/count.log; exit 1; }; \
	  echo "LANES=$$lanes: see $(B)/count$$lanes/count.log"; \
	done

# netlist $(2) against netlist $(1) in the folder $(3), with the hints folder $(4) if one
# is given; the checker wants a real folder with its inputs one level down
define run_netlist_equivalence
	@echo "equivalence: $(notdir $(2)) against $(notdir $(1))"
	@set -e; mkdir -p $(3); folder=$$(realpath $(3)); rm -rf $$folder/*; mkdir -p $$folder/in; \
	cp $(1) $$folder/in/golden.v; cp $(2) $$folder/in/net.v; \
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@SLOW_LIB@|$(SLOW_LIB)|g' -e "s|@SRAM_LIB@|$$(realpath $(SRAM_LIB))|g" \
	  tools/eqcheck_netlists.yaml > $$folder/job.yaml; \
	if [ -n "$(4)" ]; then cp -r $(4) $$folder/in/hints; echo "hints: ['in/hints']" >> $$folder/job.yaml; fi; \
	cd $$folder; $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; exit 1; }; \
	tail -1 eqcheck.log
endef
