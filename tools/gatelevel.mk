# four-state testbench runs on a gate-level netlist
GATE_NAME ?= layout
GATE_NETLIST ?= $(CHECKS)/gate_run/$(GATE_NAME)/layout.v
GATE_RUN ?= eq_fast
GATE_STOP_EDGE ?=
GATE_WALL_LIMIT ?= 3600
GATE_HELD_ZERO := scan_en scan_mode scan_in
GATE_UNREAD := scan_out
GATE_LOG = $(CHECKS)/gate_run/$(GATE_NAME)/$(GATE_RUN)$(if $(GATE_STOP_EDGE),_to_$(GATE_STOP_EDGE)).log

# The simulator counts time in ticks of the finest precision, 1 ps with the bench's timescale.
# A bounded run ends half a period past the stated rising edge.
GATE_STOP_TICKS = $(shell awk 'BEGIN { printf "%.0f", $(GATE_STOP_EDGE) * $(BENCH_PERIOD) * 1000 }')

.PHONY: gate-run

gate-run: $(GATE_NETLIST)
	@mkdir -p $(dir $(GATE_LOG))
	@python3 scripts/check_gate_run.py ports --netlist $(GATE_NETLIST) --top $(TOP) --rtl $(RTL_FILES) \
	  --bench $(BENCH_FILES) --held-zero $(GATE_HELD_ZERO) --unread $(GATE_UNREAD)
	@rm -f $(GATE_LOG).status
	@start=$$(date +%s.%N); \
	  timeout -k 60 $(GATE_WALL_LIMIT) $(SIMULATOR) sim --top $(BENCH_TOP) --seed 1 --threads 1 --build-threads 1 \
	    $(FOURSTATE_GATES) tb/models/$(SRAM).v $(CELL_MODELS) $(abspath $(GATE_NETLIST)) $(BENCH_FILES) \
	    +test=$(GATE_RUN) +period_ns=$(BENCH_PERIOD) $(if $(GATE_STOP_EDGE),-timeout $(GATE_STOP_TICKS)) \
	    --status $(GATE_LOG).status --status-ended > $(GATE_LOG) 2>&1; \
	  code=$$?; \
	  awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "wall %.1f s\n", end - start }' >> $(GATE_LOG); \
	  if [ $$code = 124 ]; then echo "wall limit $(GATE_WALL_LIMIT) s reached" >> $(GATE_LOG); fi; \
	  awk 'NR == 1 { print "errors", $$2 } NR == 2 { print "end", ($$1 == "timeout" ? "limit" : $$1), $$2, "ps" }' \
	    $(GATE_LOG).status >> $(GATE_LOG) 2>/dev/null; \
	  echo "exit $$code" >> $(GATE_LOG)
	@grep -E '^(test |BENCH |symbols: )' $(GATE_LOG) || true
	@python3 scripts/check_gate_run.py logs --period $(BENCH_PERIOD) $(if $(GATE_STOP_EDGE),--stop-edge $(GATE_STOP_EDGE)) \
	  $(GATE_LOG)
