FLOW_BUILD ?= $(BUILD_DIR)
VIEWS_DIR ?= build/views
VIEWS_THREADS := 4
VIEWS_FLOW := $(abspath $(FLOW_BUILD))
VIEWS := $(abspath $(VIEWS_DIR))

VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__%.lib
VIEW_SRAM_LIB := $(VIEWS_FLOW)/lib/$(SRAM)_TT_1p8V_25C.lib
VIEW_SRAM_LEF := $(VIEWS_FLOW)/lib/$(SRAM).lef
VIEW_ENV := FLOW_BUILD=$(VIEWS_FLOW) VIEWS_DIR=$(VIEWS) BUILD_DIR=$(VIEWS)/work SRAM_LIB=$(VIEW_SRAM_LIB) \
  SRAM_LEF=$(VIEW_SRAM_LEF) THREADS=$(VIEWS_THREADS)

VIEW_FILES := $(VIEWS)/gds/$(TOP).gds $(VIEWS)/lef/$(TOP).lef $(VIEWS)/verilog/$(TOP).v $(VIEWS)/verilog/$(TOP).pg.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/lib/$(TOP)_$(corner).lib $(VIEWS)/spef/$(TOP)_$(corner).spef \
    $(VIEWS)/sdc/$(TOP)_func_$(corner).sdc $(VIEWS)/sdc/$(TOP)_shift_$(corner).sdc $(VIEWS)/sdc/$(TOP)_capture_$(corner).sdc)

.PHONY: views check-views check-views-test

views: $(VIEW_FILES)

# layout sessions log into the views folder, never into the flow's
$(VIEWS)/%: private B := $(VIEWS)/logs

# copies of the flow's results; its netlist and parasitics are written with the database
$(VIEWS)/gds/$(TOP).gds: $(VIEWS_FLOW)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/verilog/$(TOP).v: $(VIEWS_FLOW)/final.odb
	@mkdir -p $(@D)
	cp $(VIEWS_FLOW)/final.v $@

# max RC at ss and min RC at ff are the flow's own extraction; the abstract session extracts
# nominal RC for tt by the same rules
$(VIEWS)/spef/$(TOP)_ss_100C_1v60.spef: $(VIEWS_FLOW)/final.odb
	@mkdir -p $(@D)
	cp $(VIEWS_FLOW)/final.max.spef $@

$(VIEWS)/spef/$(TOP)_ff_n40C_1v95.spef: $(VIEWS_FLOW)/final.odb
	@mkdir -p $(@D)
	cp $(VIEWS_FLOW)/final.min.spef $@

# abstract, netlist with supply pins and nominal parasitics
$(VIEWS)/work/abstract.key: $(VIEWS_FLOW)/final.odb flow/views.tcl flow/settings.tcl $(VIEW_SRAM_LEF) FORCE
	$(call key,$(VIEWS_FLOW))

$(VIEWS)/lef/$(TOP).lef $(VIEWS)/verilog/$(TOP).pg.v $(VIEWS)/spef/$(TOP)_tt_025C_1v80.spef &: $(VIEWS)/work/abstract.key
	@mkdir -p $(VIEWS)/logs $(VIEWS)/lef $(VIEWS)/verilog $(VIEWS)/spef
	$(call run_layout,views,abstract,$(VIEW_ENV))
	@grep '^abstract:' $(VIEWS)/logs/abstract.log

# timing model and constraints, one corner a session
VIEW_MODEL_KEYS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/work/model_$(corner).key)

$(VIEW_MODEL_KEYS): $(VIEWS)/work/model_%.key: $(VIEWS_FLOW)/final.odb $(VIEWS)/spef/$(TOP)_%.spef $(VIEW_CELL_LIB) \
  $(VIEW_SRAM_LIB) $(VIEW_SRAM_LEF) flow/views_model.tcl flow/settings.tcl constraints/func.sdc constraints/shift.sdc constraints/capture.sdc FORCE
	$(call key,$* $(VIEWS_FLOW))

$(VIEWS)/lib/$(TOP)_%.lib $(VIEWS)/sdc/$(TOP)_func_%.sdc $(VIEWS)/sdc/$(TOP)_shift_%.sdc $(VIEWS)/sdc/$(TOP)_capture_%.sdc: $(VIEWS)/work/model_%.key
	@mkdir -p $(VIEWS)/logs $(VIEWS)/lib $(VIEWS)/sdc
	$(call run_layout,views_model,model_$*,$(VIEW_ENV) CORNER=$* CORNER_LIB=$(subst %,$*,$(VIEW_CELL_LIB)))
	@grep '^insertion delay' $(VIEWS)/logs/model_$*.log

# the block's liberty and lef in a small top against flat timing of the routed block
VIEW_CHECK_CORNERS := ss_100C_1v60 ff_n40C_1v95
VIEW_CHECKS := $(VIEWS)/check
VIEW_FLAT_KEYS := $(foreach corner,$(VIEW_CHECK_CORNERS),$(VIEW_CHECKS)/flat_$(corner).key)
VIEW_MODEL_TABLE_KEYS := $(foreach corner,$(VIEW_CHECK_CORNERS),$(VIEW_CHECKS)/model_$(corner).key)

$(VIEW_FLAT_KEYS): $(VIEW_CHECKS)/flat_%.key: $(VIEWS_FLOW)/final.odb $(VIEWS)/spef/$(TOP)_%.spef \
  $(VIEWS)/sdc/$(TOP)_func_%.sdc $(VIEW_CELL_LIB) $(VIEW_SRAM_LIB) scripts/check_views.tcl FORCE
	$(call key,$* $(VIEWS_FLOW))

$(VIEW_FLAT_KEYS:.key=.tsv): $(VIEW_CHECKS)/flat_%.tsv: $(VIEW_CHECKS)/flat_%.key
	@$(FLOW_ENV) VIEW=flat CORNER=$* CORNER_LIB=$(subst %,$*,$(VIEW_CELL_LIB)) SRAM_LIB=$(VIEW_SRAM_LIB) \
	  SRAM_LEF=$(VIEW_SRAM_LEF) FLOW_DEF=$(VIEWS_FLOW)/final.def SPEF=$(VIEWS)/spef/$(TOP)_$*.spef \
	  BLOCK_SDC=$(VIEWS)/sdc/$(TOP)_func_$*.sdc OUT=$@ \
	  openroad -threads $(VIEWS_THREADS) -exit -no_init scripts/check_views.tcl > $(VIEW_CHECKS)/flat_$*.log 2>&1 \
	  || { tail -20 $(VIEW_CHECKS)/flat_$*.log; rm -f $@; exit 1; }

$(VIEW_MODEL_TABLE_KEYS): $(VIEW_CHECKS)/model_%.key: $(VIEWS)/lib/$(TOP)_%.lib $(VIEWS)/lef/$(TOP).lef \
  $(VIEWS)/sdc/$(TOP)_func_%.sdc $(VIEW_CELL_LIB) scripts/check_views.tcl FORCE
	$(call key,$*)

$(VIEW_MODEL_TABLE_KEYS:.key=.tsv): $(VIEW_CHECKS)/model_%.tsv: $(VIEW_CHECKS)/model_%.key
	$(call view_model_timing,$*,$(VIEWS)/lib/$(TOP)_$*.lib,$@)

# $(1) corner, $(2) liberty of the block, $(3) table
define view_model_timing
	@$(FLOW_ENV) VIEW=model CORNER=$(1) CORNER_LIB=$(subst %,$(1),$(VIEW_CELL_LIB)) BLOCK_LIB=$(2) \
	  BLOCK_LEF=$(VIEWS)/lef/$(TOP).lef BLOCK_SDC=$(VIEWS)/sdc/$(TOP)_func_$(1).sdc OUT_DIR=$(VIEW_CHECKS) OUT=$(3) \
	  openroad -threads $(VIEWS_THREADS) -exit -no_init scripts/check_views.tcl > $(basename $(3)).log 2>&1 \
	  || { tail -20 $(basename $(3)).log; rm -f $(3); exit 1; }
endef

check-views: $(VIEW_FLAT_KEYS:.key=.tsv) $(VIEW_MODEL_TABLE_KEYS:.key=.tsv) $(VIEW_FILES)
	@python3 scripts/check_views.py \
	  $(foreach corner,$(VIEW_CHECK_CORNERS),--tables $(corner) $(VIEW_CHECKS)/flat_$(corner).tsv $(VIEW_CHECKS)/model_$(corner).tsv)
	@python3 scripts/check_view_files.py $(filter-out %.gds,$(VIEW_FILES))

# the check must fail on its bad cases, with each line of $(2)
define views_expect_failure
	@mkdir -p $(VIEWS)/tests
	@if $(3) > $(VIEWS)/tests/$(1).out 2>&1; then cat $(VIEWS)/tests/$(1).out; echo "$(1) passed its bad case"; exit 1; fi
	@while read -r line; do grep -qF "$$line" $(VIEWS)/tests/$(1).out \
	  || { cat $(VIEWS)/tests/$(1).out; echo "$(1) missed: $$line"; exit 1; }; done < $(2)
	@echo "$(1): bad case fails as expected"
endef

# the slow model read as the fast one, first from committed tables, then through a timing session
check-views-test: $(VIEW_CHECKS)/flat_ff_n40C_1v95.tsv $(VIEWS)/lib/$(TOP)_ss_100C_1v60.lib $(VIEWS)/lef/$(TOP).lef
	$(call views_expect_failure,views_tables,tests/cases/views/tables.expected,\
	  python3 scripts/check_views.py --tables ff_n40C_1v95 tests/cases/views/flat_ff.tsv tests/cases/views/model_ff.tsv)
	$(call view_model_timing,ff_n40C_1v95,$(VIEWS)/lib/$(TOP)_ss_100C_1v60.lib,$(VIEWS)/tests/slow_model_ff.tsv)
	$(call views_expect_failure,views_slow_model,tests/cases/views/slow_model.expected,\
	  python3 scripts/check_views.py --tables ff_n40C_1v95 $(VIEW_CHECKS)/flat_ff_n40C_1v95.tsv $(VIEWS)/tests/slow_model_ff.tsv)
