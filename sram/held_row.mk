SRAM_HELD_ROW := $(SRAM_WORK)/held_row
SRAM_HELD_ROW_CORNERS := ss_100C_1v60 ff_n40C_1v95

.PHONY: sram-held-row

# port 0 writes the row that port 1 left selected when its gated clock stopped, and a control
# deselects port 1 first. The corners run side by side and each runs its two decks in turn, so
# that no more than two simulators run at once. The ss corner takes about two hours.
sram-held-row: $(foreach corner,$(SRAM_HELD_ROW_CORNERS),$(SRAM_WORK)/$(corner)/netlist.sp) sram/held_row.py
	@mkdir -p $(SRAM_HELD_ROW)
	@for corner in $(SRAM_HELD_ROW_CORNERS); do \
	  python3 sram/held_row.py --corner $$corner --netlist $(SRAM_WORK)/$$corner/netlist.sp \
	    --models $(SRAM_MODELS) --work $(SRAM_HELD_ROW)/$$corner > $(SRAM_HELD_ROW)/$$corner.txt 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; set -- $$pids; \
	for corner in $(SRAM_HELD_ROW_CORNERS); do \
	  wait $$1 || status=1; \
	  cat $(SRAM_HELD_ROW)/$$corner.txt; \
	  grep -q "^held row $$corner: PASS$$" $(SRAM_HELD_ROW)/$$corner.txt || status=1; \
	  shift; \
	done; \
	exit $$status
