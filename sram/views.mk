SRAM_VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SRAM_VIEWS := $(foreach corner,$(SRAM_VIEW_CORNERS),sram/views/$(SRAM)_$(corner).lib)
SRAM_SPICE := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/spice/$(SRAM).spice
SRAM_MODELS := $(PDK_ROOT)/sky130A/libs.tech/combined/sky130.lib.spice
OPENRAM_ROOT ?= /opt/openram
SRAM_WORK := $(abspath build/sram)
SRAM_PYTHON := $(SRAM_WORK)/venv/bin/python

# ngspice runs one thread here; each corner runs its next deck and up to this many more
# side by side (doc/plan.rst, run plan)
SRAM_AHEAD ?= 3

# process, supply and temperature from the corner's name
sram_process = $(word 1,$(subst _, ,$(1)))
sram_temp = $(subst n,-,$(subst C,,$(word 2,$(subst _, ,$(1)))))
sram_vdd = $(subst v,.,$(word 3,$(subst _, ,$(1))))

# index grids, from the slews and loads at the block's SRAM pins (doc/plan.rst, SRAM views)
include sram/grid.mk

.PHONY: sram-views sram-netlist sram-netlist-check sram-netlist-check-test

sram-views: $(SRAM_VIEWS)

sram-netlist: $(foreach corner,$(SRAM_VIEW_CORNERS),$(SRAM_WORK)/$(corner)/netlist.sp)

# the characterizer wants numpy below 2, which the system python does not have
$(SRAM_WORK)/venv/ready:
	@mkdir -p $(@D)
	python3 -m venv $(SRAM_WORK)/venv
	$(SRAM_PYTHON) -m pip install --quiet --disable-pip-version-check 'numpy<2' scipy scikit-learn
	@touch $@

$(SRAM_WORK)/%/netlist.sp: $(SRAM_SPICE) sram/netlist.py
	@mkdir -p $(@D)
	python3 sram/netlist.py --models $(SRAM_MODELS) --corner $(call sram_process,$*) --netlist $< --out $@

sram-netlist-check: sram-netlist
	@status=0; for corner in $(SRAM_VIEW_CORNERS); do \
	  python3 sram/check_netlist.py --models $(SRAM_MODELS) --corner $$(echo $$corner | cut -d_ -f1) \
	    --vdd $$(echo $$corner | cut -d_ -f3 | tr v .) --temp $$(echo $$corner | cut -d_ -f2 | tr -d C | tr n -) \
	    --rewritten $(SRAM_WORK)/$$corner/netlist.sp --work $(SRAM_WORK)/$$corner/check || status=1; \
	done; exit $$status

# the characterizer runs in its own folder, so that no .spiceinit of the project's reaches ngspice
sram/views/$(SRAM)_%.lib: $(SRAM_WORK)/%/netlist.sp sram/characterize.py sram/openram_config.py sram/grid.mk \
  $(SRAM_WORK)/venv/ready
	@mkdir -p $(@D) sram/pieces/$* $(SRAM_WORK)/$*/work
	cd $(SRAM_WORK)/$* && PYTHONPATH=$(OPENRAM_ROOT) \
	  $(SRAM_PYTHON) $(abspath sram/characterize.py) --corner $* \
	  --process $(shell echo $(call sram_process,$*) | tr a-z A-Z) --vdd $(call sram_vdd,$*) --temp $(call sram_temp,$*) \
	  --netlist $(SRAM_WORK)/$*/netlist.sp --models $(SRAM_MODELS) \
	  --slews $(SRAM_SLEWS_$*) --loads $(SRAM_LOADS_$*) \
	  --pieces $(abspath sram/pieces/$*) --work $(SRAM_WORK)/$*/work --lib $(abspath $@).new \
	  --log $(abspath sram/pieces/$*.log) --ahead $(SRAM_AHEAD) > $(SRAM_WORK)/$*/characterize.log 2>&1 \
	  || { tail -30 $(SRAM_WORK)/$*/characterize.log; exit 1; }
	mv $@.new $@

# the check must see one changed threshold voltage in one model card
sram-netlist-check-test: $(SRAM_WORK)/ss_100C_1v60/netlist.sp
	@mkdir -p $(SRAM_WORK)/check-test
	sed '0,/vth0 = /s//vth0 = 0.01+/' $< > $(SRAM_WORK)/check-test/netlist.sp
	@if python3 sram/check_netlist.py --models $(SRAM_MODELS) --corner ss --vdd 1.60 --temp 100 \
	  --rewritten $(SRAM_WORK)/check-test/netlist.sp --work $(SRAM_WORK)/check-test/work; then \
	  echo "sram-netlist-check-test: FAIL, the changed model card was not seen"; exit 1; \
	else echo "sram-netlist-check-test: PASS, the changed model card was seen"; fi

# the testbench's model with the views' delays and limits, for the models check
sram/model/$(SRAM).v: tb/models/$(SRAM).v sram/model.py $(SRAM_VIEWS)
	@mkdir -p $(@D)
	python3 sram/model.py --model $< --ff sram/views/$(SRAM)_ff_n40C_1v95.lib \
	  --tt sram/views/$(SRAM)_tt_025C_1v80.lib --ss sram/views/$(SRAM)_ss_100C_1v60.lib --out $@
