SRAM_ARCS := $(SRAM_WORK)/arcs
SRAM_ARCS_TEST_CORNER := tt_025C_1v80
sram_arcs_view = sram/views/$(SRAM)_$(1).lib

sram_arcs = python3 sram/check_arcs.py --corner $(1) --view $(2) --netlist $(SRAM_WORK)/$(1)/netlist.sp \
  --models $(SRAM_MODELS) --work $(SRAM_ARCS)/$(3)

.PHONY: sram-arcs sram-arcs-test

# one simulator for each corner, side by side. A corner takes from half an hour (ss, tt) to
# an hour and a half (ff).
sram-arcs: sram-netlist sram/check_arcs.py
	@mkdir -p $(SRAM_ARCS)
	@for corner in $(SRAM_VIEW_CORNERS); do \
	  $(call sram_arcs,$$corner,$(call sram_arcs_view,$$corner),$$corner) > $(SRAM_ARCS)/$$corner.txt 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; set -- $$pids; \
	for corner in $(SRAM_VIEW_CORNERS); do \
	  wait $$1 || status=1; \
	  cat $(SRAM_ARCS)/$$corner.txt; \
	  grep -q "^sram arcs $$corner: PASS$$" $(SRAM_ARCS)/$$corner.txt || status=1; \
	  shift; \
	done; \
	exit $$status

# The kit's typical view gives read data within half a nanosecond of the clock's fall, far
# less than the array takes, so the check must fail it on the read arc. A crash, a simulator
# error or a pass fails this target.
sram-arcs-test: $(SRAM_WORK)/$(SRAM_ARCS_TEST_CORNER)/netlist.sp sram/check_arcs.py
	@mkdir -p $(SRAM_ARCS)
	@report=$(SRAM_ARCS)/test.txt; \
	if $(call sram_arcs,$(SRAM_ARCS_TEST_CORNER),$(SRAM_LIB_KIT),test) > $$report 2>&1; then \
	  cat $$report; echo "sram-arcs-test: the kit's typical view passed"; exit 1; \
	fi; \
	cat $$report; \
	grep -q "^sram arcs $(SRAM_ARCS_TEST_CORNER): FAIL$$" $$report \
	  || { echo "sram-arcs-test: the check stopped without a verdict"; exit 1; }; \
	! grep -q "^  misses:.*simulator" $$report \
	  || { echo "sram-arcs-test: the simulation failed"; exit 1; }; \
	grep -Eq "^  read clk1 fall to dout1 (rise|fall) +simulated [0-9.]+ ns .*MISS$$" $$report \
	  || { echo "sram-arcs-test: the read arc was not the reason"; exit 1; }; \
	echo "sram-arcs-test: the kit's typical view fails on the read arc as expected"
