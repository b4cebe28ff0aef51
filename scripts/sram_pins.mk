SRAM_PINS := $(abspath build/checks/sram_pins)
SRAM_PINS_CORNERS := ss_100C_1v60 ff_n40C_1v95

.PHONY: sram-pins

# slews and loads at the sram pins of the routed layout, for the index grids of the sram
# views. As in sram-margin, the layout's copy of the sram library is read and never rebuilt.
sram-pins: $(filter-out $(SRAM_LIB),$(FLOW_COMMON)) scripts/sram_pins.tcl
	@mkdir -p $(SRAM_PINS)
	@rm -f $(SRAM_PINS)/*.log $(SRAM_PINS)/*.tsv $(SRAM_PINS)/sram_pins.txt
	@for corner in $(SRAM_PINS_CORNERS); do \
	  $(FLOW_ENV) CHECK_DEF=$(abspath $(CHECK_DEF)) CORNER=$$corner \
	    CORNER_LIB=$(CELL_LIBS)/sky130_fd_sc_hd__$$corner.lib SPEF=$(abspath $(PARASITICS))/$$corner.spef \
	    OUT=$(SRAM_PINS)/$$corner.tsv \
	    openroad -exit -no_init scripts/sram_pins.tcl > $(SRAM_PINS)/$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; set -- $$pids; \
	for corner in $(SRAM_PINS_CORNERS); do \
	  log=$(SRAM_PINS)/$$corner.log; \
	  if wait $$1 && grep -q '^sram pins ' $$log; then \
	    grep '^sram pins ' $$log | tee -a $(SRAM_PINS)/sram_pins.txt; \
	  else \
	    grep '^Error' $$log || tail -20 $$log; echo "sram pins $$corner: no result, see $$log"; status=1; \
	  fi; \
	  shift; \
	done; \
	exit $$status
