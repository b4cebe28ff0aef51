CHECK_DEF ?= $(B)/final.def
PARASITICS ?= build/signoff/ceq/parasitics
SRAM_MARGIN := $(abspath build/checks/sram_margin)
SRAM_MARGIN_CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_MARGIN_RUNS := ss_100C_1v60:setup ff_n40C_1v95:hold
SRAM_MARGIN_THREADS ?= 2
# least read time allowed at ss after the falling clock edge, in ns: the figure at which
# the read at ss is listed as a miss (release 1.4's layout), which no later layout may
# fall behind
SRAM_READ_FLOOR := 4.934

.PHONY: sram-margin

# The layout's own copies of the sram views are read and never rebuilt, to leave a release
# build as it was signed off. Both corners run side by side, and every result is printed
# before the verdict.
sram-margin: $(filter-out $(SRAM_LIB),$(FLOW_COMMON))
	@mkdir -p $(SRAM_MARGIN)
	@rm -f $(SRAM_MARGIN)/*.rpt $(SRAM_MARGIN)/*.log
	@for run in $(SRAM_MARGIN_RUNS); do \
	  corner=$${run%%:*}; \
	  $(FLOW_ENV) THREADS=$(SRAM_MARGIN_THREADS) CHECK_DEF=$(abspath $(CHECK_DEF)) CORNER=$$corner SIDE=$${run##*:} READ_FLOOR=$(SRAM_READ_FLOOR) \
	    CORNER_LIB=$(SRAM_MARGIN_CELL_LIBS)/sky130_fd_sc_hd__$$corner.lib SPEF=$(abspath $(PARASITICS))/$$corner.spef \
	    REPORT=$(SRAM_MARGIN)/$$corner.rpt \
	    openroad -exit -no_init scripts/sram_margin.tcl > $(SRAM_MARGIN)/$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; set -- $$pids; \
	for run in $(SRAM_MARGIN_RUNS); do \
	  log=$(SRAM_MARGIN)/$${run%%:*}.log; \
	  wait $$1 || { status=1; failed="$$failed $$log"; }; shift; \
	  grep '^sram margin ' $$log || { tail -20 $$log; echo "sram margin $$run: no result, see $$log"; status=1; }; \
	done; \
	for log in $$failed; do grep '^Error' $$log; echo "sram margin: $$log fails"; done; \
	exit $$status

# The bad case: the layout with the first cell on each sram read-data net swapped for
# the same kind at drive 1 (scripts/weaken_reads.py), read on the layout's parasitics.
# The read floor at ss must fail there, and nothing else.
SRAM_MARGIN_TEST := $(abspath build/checks/sram_margin_test)
.PHONY: sram-margin-test
sram-margin-test: $(filter-out $(SRAM_LIB),$(FLOW_COMMON)) scripts/weaken_reads.py
	@mkdir -p $(SRAM_MARGIN_TEST)
	@rm -f $(SRAM_MARGIN_TEST)/*
	python3 scripts/weaken_reads.py $(CHECK_DEF) $(SRAM_MARGIN_TEST)/weak.def
	@if $(FLOW_ENV) THREADS=$(SRAM_MARGIN_THREADS) CHECK_DEF=$(SRAM_MARGIN_TEST)/weak.def CORNER=ss_100C_1v60 SIDE=setup \
	    READ_FLOOR=$(SRAM_READ_FLOOR) CORNER_LIB=$(SRAM_MARGIN_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	    SPEF=$(abspath $(PARASITICS))/ss_100C_1v60.spef REPORT=$(SRAM_MARGIN_TEST)/ss_100C_1v60.rpt \
	    openroad -exit -no_init scripts/sram_margin.tcl > $(SRAM_MARGIN_TEST)/ss_100C_1v60.log 2>&1; then \
	  grep '^sram margin ' $(SRAM_MARGIN_TEST)/ss_100C_1v60.log; echo "sram-margin-test: the weakened layout passed"; exit 1; \
	fi
	@grep '^sram margin read floor ss: .* under the floor of $(SRAM_READ_FLOOR) ns' $(SRAM_MARGIN_TEST)/ss_100C_1v60.log \
	  || { tail -20 $(SRAM_MARGIN_TEST)/ss_100C_1v60.log; echo "sram-margin-test: no failure at the read floor"; exit 1; }
	@echo "sram-margin-test: the weakened layout fails the read floor, as it must"

# power by kind and by unit, with the duty of each enable group and sram port, from the
# per-instance power and activity of a sign-off run
POWER_SIGNOFF ?= build/signoff/ceq
POWER_TITLE ?= Power of the layout in $(POWER_SIGNOFF)
.PHONY: power-report
power-report:
	@mkdir -p $(CHECKS)/power
	python3 scripts/power_report.py --signoff $(POWER_SIGNOFF) --out $(CHECKS)/power/power.txt --title "$(POWER_TITLE)"

# spare cells by cluster, with their leakage from the sign-off run
.PHONY: spare-report
spare-report:
	@mkdir -p $(CHECKS)/spares
	python3 scripts/spare_report.py --def $(CHECK_DEF) --instances $(POWER_SIGNOFF)/power/instances.tsv \
	  --least $$(wc -l < $(FLOW_BUILD)/spare_sites.tsv) > $(CHECKS)/spares/spares.txt || { cat $(CHECKS)/spares/spares.txt; exit 1; }
	@cat $(CHECKS)/spares/spares.txt

# the layout with its clock gates and spare clusters marked
runs/marked.png: $(B)/final.gds $(B)/final.def scripts/marked_image.py
	klayout -zz -r scripts/marked_image.py -rd gds=$(B)/final.gds -rd def_file=$(B)/final.def -rd image=$@ \
	  > $(B)/marked.log 2>&1 || { tail -20 $(B)/marked.log; exit 1; }
	@tail -1 $(B)/marked.log
