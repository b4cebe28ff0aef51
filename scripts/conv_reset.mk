# conv_reset: conv_thr's reset value of 620 stops the update without a thresholds packet;
# release 1.2's reset value, which the trial patch in eco/ puts back in a copy of the rtl,
# must fail with the lines of base.expected

CONV_RESET_DIR := $(abspath build/checks/conv_reset)
CONV_RESET_CASE := tests/cases/conv_reset
# the layout's netlist, and that of the trial change on it, which turns the reset value back
CONV_RESET_NETLIST ?= $(abspath build/checks/gate_run/layout/layout.v)
CONV_RESET_BASE_NETLIST ?= $(abspath build/eco/layout.v)
CONV_RESET_THREADS ?= 4
CONV_RESET_TIMEOUT ?= 900
CONV_RESET_GATE_WALL_LIMIT ?= 1800
# The bench accepts only its own test names and reads tests/cases/NAME/ from the folder it runs in;
# each run's folder links the commands test (which changes no setting) and conv_reset to the case.
CONV_RESET_SETTINGS := commands
CONV_RESET_SOURCES = tb/ceq_tb.sv tb/ceq_conv_reset_tb.sv
conv_reset_stop_edge = $(shell awk '$$1 == "stop_edge" { print $$2 }' $(CONV_RESET_CASE)/converged.txt)

.PHONY: conv-reset-case check-conv-reset check-conv-reset-test check-conv-reset-gate check-conv-reset-gate-test

conv-reset-case:
	python3 model/gen_conv_reset.py

# the run folder $(1), with its links to the case
define conv_reset_folder
	@test -f $(CONV_RESET_CASE)/monitor.hex || { echo "$(CONV_RESET_CASE): no case files, run make conv-reset-case"; exit 1; }
	@mkdir -p $(1)/tests/cases
	@ln -sfn $(abspath $(CONV_RESET_CASE)) $(1)/tests/cases/$(CONV_RESET_SETTINGS)
	@ln -sfn $(abspath $(CONV_RESET_CASE)) $(1)/tests/cases/conv_reset
endef

# The bench with the monitor on the rtl files $(1), built in $(2), again only when a source or the
# command changes. Verilator's own make is kept from this make's flags.
define conv_reset_bench
	@mkdir -p $(2)
	@python3 scripts/conv_reset_gates.py --rtl --out $(2)/gates.sv > $(2)/gates.log || { cat $(2)/gates.log; exit 1; }
	@command="verilator --binary --timing -j $(CONV_RESET_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module ceq_conv_reset_tb --Mdir $(2)/obj -o bench tb/models/*.v $(1) $(CONV_RESET_SOURCES) $(2)/gates.sv"; \
	  sum=$$({ echo "$$command"; cat tb/models/*.v $(1) $(CONV_RESET_SOURCES) $(2)/gates.sv; } | sha256sum); \
	  if [ -x $(2)/obj/bench ] && [ "$$sum" = "$$(cat $(2)/bench.sum 2>/dev/null)" ]; then exit 0; fi; \
	  rm -rf $(2)/obj $(2)/bench.sum; echo "conv_reset: building the bench in $(2)"; \
	  env -u MAKEFLAGS -u MFLAGS $$command > $(2)/build.log 2>&1 \
	    || { tail -20 $(2)/build.log; echo "$(2): bench build failed"; exit 1; }; \
	  echo "$$sum" > $(2)/bench.sum
endef

# the bench $(1) in the folder $(2); the verdict is the bench's and the monitor's
conv_reset_run = ( cd $(2) || exit 1; start=$$(date +%s.%N); \
  timeout $(CONV_RESET_TIMEOUT) $(1) +test=$(CONV_RESET_SETTINGS) +period_ns=$(BENCH_PERIOD) > run.log 2>&1; \
  status=$$?; wall=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { printf "%.1f", b - a }'); \
  last=$$(grep -v '^- ' run.log | tail -n 1); \
  grep -E '^(CONV_RESET|BENCH FAIL|conv_reset: .*edges|replies: )' run.log; \
  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && grep -q '^CONV_RESET PASS' run.log \
    && ! grep -q 'Error\|BENCH FAIL\|Assertion\|CONV_RESET FAIL' run.log; \
  then echo "conv_reset $(3): PASS in $$wall s"; \
  else echo "conv_reset $(3): FAIL with exit $$status in $$wall s, see $(2)/run.log"; exit 1; fi )

check-conv-reset:
	$(call conv_reset_bench,$(RELEASED_RTL_FILES),$(CONV_RESET_DIR)/rtl)
	$(call conv_reset_folder,$(CONV_RESET_DIR)/rtl)
	@$(call conv_reset_run,$(CONV_RESET_DIR)/rtl/obj/bench,$(CONV_RESET_DIR)/rtl,on rtl/)

check-conv-reset-test: eco-rtl
	$(call conv_reset_bench,$(ECO_RTL_FILES),$(CONV_RESET_DIR)/rel12)
	$(call conv_reset_folder,$(CONV_RESET_DIR)/rel12)
	$(call expect_failure,conv_reset_rel12,$(CONV_RESET_CASE)/base.expected,\
	  $(call conv_reset_run,$(CONV_RESET_DIR)/rel12/obj/bench,$(CONV_RESET_DIR)/rel12,on release 1.2 rtl))
	@mkdir -p $(CONV_RESET_DIR)/finder
	@python3 scripts/conv_reset_gates.py --netlist $(CONV_RESET_CASE)/gates.v --out $(CONV_RESET_DIR)/finder/gates.sv \
	  > $(CONV_RESET_DIR)/finder/gates.out || { cat $(CONV_RESET_DIR)/finder/gates.out; exit 1; }
	@while read -r line; do grep -qxF "$$line" $(CONV_RESET_DIR)/finder/gates.out \
	  || { cat $(CONV_RESET_DIR)/finder/gates.out; echo "conv_reset_gates missed: $$line"; exit 1; }; done \
	  < $(CONV_RESET_CASE)/gates.expected
	@echo "conv_reset_gates: every copy in $(CONV_RESET_CASE)/gates.v found"
	$(call expect_failure,conv_reset_no_gates,$(CONV_RESET_CASE)/no_gates.expected,\
	  python3 scripts/conv_reset_gates.py --netlist tests/cases/gate_run/ports.v --out $(CONV_RESET_DIR)/finder/none.sv)

# four-state run on the netlist $(1) in the folder $(2), as tools/gatelevel.mk runs one: the kit's cell
# models without timing, the bench's ports checked against the RTL, the run bounded a little after
# the case's verdict line (stop_edge in converged.txt) and its log judged by check_gate_run.py
define conv_reset_gate_run
	@test -f $(1) || { echo "conv_reset: no netlist $(1)"; exit 1; }
	$(call conv_reset_folder,$(2))
	@python3 scripts/check_gate_run.py ports --netlist $(1) --top $(TOP) --rtl $(RTL_FILES) \
	  --bench tb/ceq_tb.sv --held-zero $(GATE_HELD_ZERO) --unread $(GATE_UNREAD)
	@python3 scripts/conv_reset_gates.py --netlist $(1) --out $(2)/gates.sv
	@rm -f $(2)/run.log.status
	@cd $(2) && start=$$(date +%s.%N); \
	  timeout -k 60 $(CONV_RESET_GATE_WALL_LIMIT) $(SIMULATOR) sim --top ceq_conv_reset_tb --seed 1 --threads 1 \
	    --build-threads 1 $(FOURSTATE_GATES) $(abspath tb/models/$(SRAM).v) $(CELL_MODELS) $(abspath $(1)) \
	    $(abspath $(CONV_RESET_SOURCES)) gates.sv +test=$(CONV_RESET_SETTINGS) +period_ns=$(BENCH_PERIOD) \
	    -timeout $(shell awk 'BEGIN { printf "%.0f", $(conv_reset_stop_edge) * $(BENCH_PERIOD) * 1000 }') \
	    --status run.log.status --status-ended > run.log 2>&1; \
	  code=$$?; \
	  awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "wall %.1f s\n", end - start }' >> run.log; \
	  if [ $$code = 124 ]; then echo "wall limit $(CONV_RESET_GATE_WALL_LIMIT) s reached" >> run.log; fi; \
	  awk 'NR == 1 { print "errors", $$2 } NR == 2 { print "end", ($$1 == "timeout" ? "limit" : $$1), $$2, "ps" }' \
	    run.log.status >> run.log 2>/dev/null; \
	  echo "exit $$code" >> run.log
endef

# the verdict of the gate-level run in the folder $(1): check_gate_run.py's and the monitor's
conv_reset_gate_judge = ( grep -E '^(CONV_RESET|BENCH |conv_reset: .*edges)' $(1)/run.log; \
  python3 scripts/check_gate_run.py logs --period $(BENCH_PERIOD) --stop-edge $(conv_reset_stop_edge) $(1)/run.log; \
  status=$$?; \
  if [ $$status -eq 0 ] && grep -q '^CONV_RESET PASS' $(1)/run.log && ! grep -q 'CONV_RESET FAIL' $(1)/run.log; \
  then echo "conv_reset gate level $(2): PASS"; else echo "conv_reset gate level $(2): FAIL, see $(1)/run.log"; exit 1; fi )

check-conv-reset-gate: $(CONV_RESET_NETLIST)
	$(call conv_reset_gate_run,$(CONV_RESET_NETLIST),$(CONV_RESET_DIR)/gate)
	@$(call conv_reset_gate_judge,$(CONV_RESET_DIR)/gate,on $(CONV_RESET_NETLIST))

check-conv-reset-gate-test: $(CONV_RESET_BASE_NETLIST)
	$(call conv_reset_gate_run,$(CONV_RESET_BASE_NETLIST),$(CONV_RESET_DIR)/gate_rel12)
	$(call expect_failure,conv_reset_gate_rel12,$(CONV_RESET_CASE)/gate_base.expected,\
	  $(call conv_reset_gate_judge,$(CONV_RESET_DIR)/gate_rel12,on $(CONV_RESET_BASE_NETLIST)))
