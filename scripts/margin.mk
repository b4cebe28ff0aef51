CHECK_DEF ?= $(B)/final.def
PARASITICS ?= build/signoff/ceq/parasitics
SRAM_MARGIN := $(abspath build/checks/sram_margin)
SRAM_MARGIN_CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_MARGIN_RUNS := ss_100C_1v60:setup ff_n40C_1v95:hold
SRAM_MARGIN_THREADS ?= 2

.PHONY: sram-margin

# both corners run side by side, and both results are printed before the verdict
sram-margin: $(FLOW_COMMON) $(SRAM_LEF_RUN)
	@mkdir -p $(SRAM_MARGIN)
	@rm -f $(SRAM_MARGIN)/*.rpt $(SRAM_MARGIN)/*.log
	@for run in $(SRAM_MARGIN_RUNS); do \
	  corner=$${run%%:*}; \
	  $(FLOW_ENV) THREADS=$(SRAM_MARGIN_THREADS) CHECK_DEF=$(abspath $(CHECK_DEF)) CORNER=$$corner SIDE=$${run##*:} \
	    CORNER_LIB=$(SRAM_MARGIN_CELL_LIBS)/sky130_fd_sc_hd__$$corner.lib SPEF=$(abspath $(PARASITICS))/$$corner.spef \
	    REPORT=$(SRAM_MARGIN)/$$corner.rpt \
	    openroad -exit -no_init scripts/sram_margin.tcl > $(SRAM_MARGIN)/$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for run in $(SRAM_MARGIN_RUNS); do \
	  log=$(SRAM_MARGIN)/$${run%%:*}.log; \
	  grep '^sram margin ' $$log || { tail -20 $$log; echo "sram margin $$run: no result, see $$log"; status=1; }; \
	done; \
	exit $$status
