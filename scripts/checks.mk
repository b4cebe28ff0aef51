CHECKS := $(abspath build/checks)
CHECK_DEF ?= $(B)/final.def
CHECK_NETLIST ?= $(CHECKS)/layout/layout.v
SKEW_SCHEDULE ?= flow/skew_schedule.tcl
PARASITICS ?= build/signoff/ceq/parasitics
SPEF_ss_100C_1v60 ?= $(PARASITICS)/ss_100C_1v60.spef
SPEF_ff_n40C_1v95 ?= $(PARASITICS)/ff_n40C_1v95.spef
SYNTH_NETLIST ?= $(B)/synth.v
CHECK_THREADS ?= 4

CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
CLOCK_CORNERS := ss_100C_1v60 ff_n40C_1v95
SCAN_MODELS := tb/scan/cells.v tb/models/$(SRAM).v
ARRIVALS := $(foreach corner,$(CLOCK_CORNERS),--arrivals $(firstword $(subst _, ,$(corner))) $(CHECKS)/clocks/arrivals_$(corner).tsv)
OWN_CHECKS := check-utilization check-hold-buffers check-clocks check-offsets check-scan check-fourstate \
  check-fourstate-synthesis check-fourstate-layout check-random-start check-fourstate-bench check-symbols check-gating \
  check-survivors check-conv-reset check-conv-reset-gate check-burst-restart check-status-decision spare-reach

include tools/fourstate.mk
include tools/randomstart.mk
include tools/symbols.mk
include tools/gatelevel.mk

# the layout netlist of GATE_DEF for the gate-level runs, kept apart from the checked layout's
GATE_DEF ?= $(CHECK_DEF)
GATE_LAYOUT := $(CHECKS)/gate_run/$(GATE_NAME)/layout.v

$(GATE_LAYOUT:.v=.key): $(GATE_DEF) scripts/layout_netlist.tcl FORCE
	$(call key,$(GATE_DEF))
$(GATE_LAYOUT): $(GATE_LAYOUT:.v=.key)
	@$(FLOW_ENV) CHECK_DEF=$(abspath $(GATE_DEF)) OUT=$@ openroad -exit -no_init scripts/layout_netlist.tcl \
	  > $(@D)/layout.log 2>&1 || { tail -20 $(@D)/layout.log; rm -f $@; exit 1; }

gate-run-test:
	$(call expect_failure,gate_run_logs,tests/cases/gate_run/logs.expected,\
	  python3 scripts/check_gate_run.py logs --period $(BENCH_PERIOD) --stop-edge 102959 \
	  $(foreach case,unknown short wall unread missing,tests/cases/gate_run/$(case).log))
	$(call expect_failure,gate_run_ports,tests/cases/gate_run/ports.expected,\
	  python3 scripts/check_gate_run.py ports --netlist tests/cases/gate_run/ports.v --top $(TOP) --rtl $(RTL_FILES) \
	  --bench tests/cases/gate_run/ports_tb.sv --held-zero $(GATE_HELD_ZERO) --unread $(GATE_UNREAD))

.PHONY: own-checks own-check-tests own-checks-placed worst-paths symbols-reference gate-run-test $(OWN_CHECKS)

own-checks:
	@failed=""; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

check-utilization:
	@python3 scripts/check_utilization.py --def $(CHECK_DEF) --settings flow/settings.tcl

check-hold-buffers:
	@python3 scripts/check_hold_buffers.py --def $(CHECK_DEF) --settings flow/settings.tcl

# clock arrivals at each corner, with the extracted parasitics where the sign-off run left them
$(CHECKS)/clocks/arrivals.key: $(CHECK_DEF) $(wildcard $(foreach corner,$(CLOCK_CORNERS),$(SPEF_$(corner)))) \
  scripts/clock_arrivals.tcl $(FLOW_COMMON) FORCE
	$(call key,$(CHECK_DEF) $(foreach corner,$(CLOCK_CORNERS),$(SPEF_$(corner))))
$(CHECKS)/clocks/arrivals_%.tsv: $(CHECKS)/clocks/arrivals.key
	@$(FLOW_ENV) CHECK_DEF=$(abspath $(CHECK_DEF)) CORNER_LIB=$(CELL_LIBS)/sky130_fd_sc_hd__$*.lib \
	  SPEF=$(abspath $(SPEF_$*)) OUT=$@ \
	  openroad -exit -no_init scripts/clock_arrivals.tcl > $(CHECKS)/clocks/arrivals_$*.log 2>&1 \
	  || { tail -20 $(CHECKS)/clocks/arrivals_$*.log; rm -f $@; exit 1; }

check-clocks: $(foreach corner,$(CLOCK_CORNERS),$(CHECKS)/clocks/arrivals_$(corner).tsv)
	@python3 scripts/check_clocks.py tree $(ARRIVALS) --schedule $(SKEW_SCHEDULE)

check-offsets: $(foreach corner,$(CLOCK_CORNERS),$(CHECKS)/clocks/arrivals_$(corner).tsv)
	@python3 scripts/check_clocks.py offsets $(ARRIVALS) --schedule $(SKEW_SCHEDULE)

# the netlist of the checked layout
$(CHECKS)/layout/layout.key: $(CHECK_DEF) scripts/layout_netlist.tcl FORCE
	$(call key,$(CHECK_DEF))
$(CHECKS)/layout/layout.v: $(CHECKS)/layout/layout.key
	@$(FLOW_ENV) CHECK_DEF=$(abspath $(CHECK_DEF)) OUT=$@ openroad -exit -no_init scripts/layout_netlist.tcl \
	  > $(CHECKS)/layout/layout.log 2>&1 || { tail -20 $(CHECKS)/layout/layout.log; rm -f $@; exit 1; }

check-scan: $(CHECK_NETLIST)
	@python3 scripts/check_scan.py --netlist $(CHECK_NETLIST) --liberty $(SLOW_LIB) --models $(SCAN_MODELS) \
	  --bench tb/scan/scan_tb.sv --out $(CHECKS)/scan --threads $(CHECK_THREADS)

check-fourstate:
	$(call run_fourstate,$(CHECKS)/fourstate/rtl,scripts/fourstate_tb.sv tb/models/sky130_fd_sc_hd__sdlclkp_4.v tb/models/$(SRAM).v $(RTL_FILES))
	@python3 scripts/check_fourstate.py --log $(CHECKS)/fourstate/rtl/sim.log --design rtl

# the testbench runs in four states, against the misses listed with their reason
BENCH_RUNS := $(patsubst +test=%,%,$(call json_path,bench plusargs))

check-fourstate-bench:
	@$(MAKE) --no-print-directory -j 4 $(foreach run,$(BENCH_RUNS),$(FOURSTATE_BENCH)/$(run).log)
	@python3 scripts/check_listed_misses.py --logs $(FOURSTATE_BENCH) --runs $(BENCH_RUNS) --misses tb/fourstate_misses.tsv

# the testbench runs against the symbols of release 1.0.1
SYMBOLS_REFERENCE := tests/cases/symbols/reference

symbols-reference:
	@rm -rf $(SYMBOLS)/release
	@$(MAKE) --no-print-directory -j $(SYMBOLS_JOBS) $(foreach run,$(BENCH_RUNS),$(SYMBOLS)/release/$(run).log)
	@python3 scripts/check_symbols.py write --logs $(SYMBOLS)/release --reference $(SYMBOLS_REFERENCE) \
	  --runs $(BENCH_RUNS) --target symbols-reference --design $(SYMBOLS_RELEASE)

check-symbols:
	@rm -rf $(SYMBOLS)/current
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory -j $(SYMBOLS_JOBS) $(foreach run,$(BENCH_RUNS),$(SYMBOLS)/current/$(run).log) || exit 1; \
	  echo "symbols: $(words $(BENCH_RUNS)) runs in $$(( $$(date +%s) - start )) s"
	@python3 scripts/check_symbols.py compare --logs $(SYMBOLS)/current --reference $(SYMBOLS_REFERENCE) --runs $(BENCH_RUNS)

check-fourstate-synthesis:
	$(call run_fourstate,$(CHECKS)/fourstate/synthesis,scripts/fourstate_tb.sv tb/models/$(SRAM).v $(CELL_MODELS) $(SYNTH_NETLIST),$(FOURSTATE_GATES))
	@python3 scripts/check_fourstate.py --log $(CHECKS)/fourstate/synthesis/sim.log --design synthesis

check-fourstate-layout: $(CHECK_NETLIST)
	$(call run_fourstate,$(CHECKS)/fourstate/layout,scripts/fourstate_tb.sv tb/models/$(SRAM).v $(CELL_MODELS) $(CHECK_NETLIST),$(FOURSTATE_GATES))
	@python3 scripts/check_fourstate.py --log $(CHECKS)/fourstate/layout/sim.log --design layout

# a quick clock tree on the placed layout for use before routing, with no scheduled offsets
$(CHECKS)/cts/clock_tree.def: $(B)/5_place.def scripts/clock_tree.tcl $(FLOW_COMMON)
	@mkdir -p $(@D)
	@$(FLOW_ENV) THREADS=$(CHECK_THREADS) CHECK_DEF=$(B)/5_place.def OUT_DIR=$(@D) \
	  openroad -exit -no_init scripts/clock_tree.tcl > $(@D)/clock_tree.log 2>&1 || { tail -20 $(@D)/clock_tree.log; exit 1; }
	@: > $(@D)/skew_schedule.tcl

own-checks-placed: $(CHECKS)/cts/clock_tree.def
	@$(MAKE) --no-print-directory own-checks CHECK_DEF=$(CHECKS)/cts/clock_tree.def SKEW_SCHEDULE=$(CHECKS)/cts/skew_schedule.tcl

# each check must fail on its bad case, with each line of $(2)
define expect_failure
	@mkdir -p $(CHECKS)/tests
	@if $(3) > $(CHECKS)/tests/$(1).out 2>&1; then cat $(CHECKS)/tests/$(1).out; echo "$(1) passed its bad case"; exit 1; fi
	@while read -r line; do grep -qF "$$line" $(CHECKS)/tests/$(1).out || { cat $(CHECKS)/tests/$(1).out; echo "$(1) missed: $$line"; exit 1; }; done \
	  < $(2)
	@echo "$(1): bad case fails as expected"
endef

BAD_ARRIVALS := --arrivals ss tests/cases/clocks/ss.tsv --arrivals ff tests/cases/clocks/ff.tsv

# every testbench run with the clock gating checks bound into the sram and clock gate
# models; the sign-off's bench may not reach inside the design, so they run here
GATING := $(CHECKS)/gating
GATING_BENCH := tb/models/*.v $(RTL_FILES) $(call json_path,bench files) tb/ceq_gating_checks.sv

$(GATING)/obj/bench: $(wildcard tb/models/*.v) $(RTL_FILES) tb/ceq_tb.sv tb/ceq_gating_checks.sv
	@mkdir -p $(GATING)
	@verilator --binary --timing -j $(CHECK_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(call json_path,bench top) --Mdir $(GATING)/obj -o bench $(GATING_BENCH) \
	  > $(GATING)/build.log 2>&1 || { tail -20 $(GATING)/build.log; exit 1; }

$(GATING)/%.log: $(GATING)/obj/bench
	@$< +test=$* +period_ns=$(BENCH_PERIOD) > $@ 2>&1; echo "exit $$?" >> $@

check-gating:
	@rm -f $(GATING)/*.log
	@$(MAKE) --no-print-directory -j 4 $(foreach run,$(BENCH_RUNS),$(GATING)/$(run).log)
	@failed=""; for run in $(BENCH_RUNS); do log=$(GATING)/$$run.log; \
	  if grep -q '^BENCH PASS' $$log && grep -q '^exit 0$$' $$log && ! grep -q 'Error' $$log; then echo "$$run: pass"; \
	  else echo "$$run: FAIL"; grep -m3 'Error\|BENCH FAIL' $$log; failed="$$failed $$run"; fi; done; \
	if [ -n "$$failed" ]; then echo "check_gating: FAIL,$$failed"; exit 1; fi; \
	echo "check_gating: PASS, $(words $(BENCH_RUNS)) runs with every gated clock as its enables allow"

# port access of every sram over the eleven runs, a report for the read interface
.PHONY: sram-access
sram-access:
	python3 scripts/sram_access.py --out $(CHECKS)/access

# the clock gating checks of the testbench must stop a run whose sram read clock runs
# free, one whose write clock stops without deselecting the port, and the wrapper of
# release 1.3, whose read clock stops with the row selected while port 0 writes into it
# (the run goes on past the first errors so that the held row is reached)
GATING_SOURCES = tb/models/*.v $(1) $(filter-out rtl/ceq_sram_256x32.sv,$(RTL_FILES)) $(call json_path,bench files) \
  tb/ceq_gating_checks.sv

define gating_case
	@mkdir -p $(CHECKS)/tests/gating_$(1)
	@verilator --binary --timing -j $(CHECK_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(call json_path,bench top) --Mdir $(CHECKS)/tests/gating_$(1)/obj -o bench \
	  $(call GATING_SOURCES,tests/cases/gating/bad_$(1).sv) \
	  > $(CHECKS)/tests/gating_$(1)/build.log 2>&1 || { tail -20 $(CHECKS)/tests/gating_$(1)/build.log; exit 1; }
	$(call expect_failure,gating_$(1),tests/cases/gating/bad_$(1).expected,\
	  sh -c '$(CHECKS)/tests/gating_$(1)/obj/bench +test=commands +period_ns=$(BENCH_PERIOD) $(2)')
endef

gating-check-test:
	$(call gating_case,read)
	$(call gating_case,write)
	$(call gating_case,held,+verilator+error+limit+1000000 > $(CHECKS)/tests/gating_held.log; grep -m1 -B2 "holds selected" $(CHECKS)/tests/gating_held.log; ! grep -q "%Error" $(CHECKS)/tests/gating_held.log)

own-check-tests: check-random-start-test gate-run-test gating-check-test check-survivors-test spare-reach-test
	$(call expect_failure,utilization,tests/cases/utilization/bad.expected,\
	  python3 scripts/check_utilization.py --def tests/cases/utilization/bad.def --settings flow/settings.tcl)
	$(call expect_failure,hold_buffers,tests/cases/hold/bad.expected,\
	  python3 scripts/check_hold_buffers.py --def tests/cases/hold/bad.def --settings flow/settings.tcl)
	$(call expect_failure,clock_tree,tests/cases/clocks/tree.expected,\
	  python3 scripts/check_clocks.py tree $(BAD_ARRIVALS) --schedule tests/cases/clocks/schedule.tcl)
	$(call expect_failure,clock_offsets,tests/cases/clocks/offsets.expected,\
	  python3 scripts/check_clocks.py offsets $(BAD_ARRIVALS) --schedule tests/cases/clocks/schedule.tcl)
	$(call expect_failure,scan,tests/cases/scan/bad.expected,\
	  python3 scripts/check_scan.py --netlist tests/cases/scan/bad.v --liberty $(SLOW_LIB) --models $(SCAN_MODELS) \
	  --bench tb/scan/scan_tb.sv --out $(CHECKS)/tests/scan --threads $(CHECK_THREADS))
	$(call run_fourstate,$(CHECKS)/tests/fourstate,scripts/fourstate_tb.sv tests/cases/fourstate/bad_ceq.sv)
	$(call expect_failure,fourstate,tests/cases/fourstate/bad.expected,\
	  python3 scripts/check_fourstate.py --log $(CHECKS)/tests/fourstate/sim.log --design rtl)
	$(call expect_failure,symbols,tests/cases/symbols/bad.expected,\
	  python3 scripts/check_symbols.py compare --logs tests/cases/symbols/bad/logs --reference tests/cases/symbols/bad/reference \
	  --runs workload switch forced eq_fast eq_slow gaps resets commands fullscale backpressure)
	$(call expect_failure,listed_misses,tests/cases/fourstate/misses.expected,\
	  python3 scripts/check_listed_misses.py --logs tests/cases/fourstate/misses --runs workload eq_fast switch \
	  --misses tests/cases/fourstate/misses/listed.tsv)
	$(call expect_failure,worst_paths,tests/cases/worst_paths/truncated.expected,\
	  python3 scripts/worst_paths.py tests/cases/worst_paths/truncated.tsv)
	$(call expect_failure,worst_paths_guard,tests/cases/worst_paths/guard.expected,\
	  python3 scripts/worst_paths.py --setup-guard 0.5 tests/cases/worst_paths/guard.tsv)
	$(call expect_failure,view_files,tests/cases/views/machine_paths.expected,\
	  python3 scripts/check_view_files.py tests/cases/views/machine_paths.sdc)
	$(call expect_failure,spares,tests/cases/spares/bad.expected,\
	  python3 scripts/spare_report.py --def tests/cases/spares/bad.def)
	$(call expect_failure,power_report,tests/cases/power_report/bad.expected,\
	  python3 scripts/power_report.py --signoff tests/cases/power_report/bad --out $(CHECKS)/tests/power_report.txt)

# worst path of each kind in every mode, setup at ss and hold at ff, on the extracted layout
WORST_PATH_MODES := func shift capture
WORST_PATH_TABLES := $(foreach mode,$(WORST_PATH_MODES),$(foreach corner,$(CLOCK_CORNERS),$(CHECKS)/worst_paths/$(mode)_$(corner).tsv))

$(CHECKS)/worst_paths/paths.key: $(CHECK_DEF) $(foreach corner,$(CLOCK_CORNERS),$(SPEF_$(corner))) \
  scripts/worst_paths.tcl constraints/func.sdc constraints/shift.sdc constraints/capture.sdc $(FLOW_COMMON) FORCE
	$(call key,$(CHECK_DEF) $(foreach corner,$(CLOCK_CORNERS),$(SPEF_$(corner))))

$(WORST_PATH_TABLES): $(CHECKS)/worst_paths/%.tsv: $(CHECKS)/worst_paths/paths.key
	@stem=$*; mode=$${stem%%_*}; corner=$${stem#*_}; \
	$(FLOW_ENV) MODE=$$mode CORNER=$$corner CORNER_LIB=$(CELL_LIBS)/sky130_fd_sc_hd__$$corner.lib \
	  CHECK_DEF=$(abspath $(CHECK_DEF)) SDC=$(abspath constraints)/$$mode.sdc SPEF=$(abspath $(PARASITICS))/$$corner.spef \
	  OUT=$@ openroad -threads 2 -exit -no_init scripts/worst_paths.tcl > $(CHECKS)/worst_paths/$*.log 2>&1 \
	  || { tail -20 $(CHECKS)/worst_paths/$*.log; rm -f $@; exit 1; }

# no setup slack of any kind at ss may fall under the guard that the power work keeps
SETUP_GUARD ?= 0.5
worst-paths: $(WORST_PATH_TABLES)
	@python3 scripts/worst_paths.py --setup-guard $(SETUP_GUARD) $^

include scripts/survivors.mk
