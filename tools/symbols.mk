SIMULATOR ?= poppy

SYMBOLS := $(abspath build/checks/symbols)
SYMBOLS_JOBS ?= 4
SYMBOLS_RELEASE := releases/1.0.1/design.json
SYMBOLS_RELEASE_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(SYMBOLS_RELEASE))

# The block runs in two states from a start of all zeros, memory arrays included, while the
# bench keeps four states as in its normal runs. Zeros rather than a drawn start let another
# simulator rebuild the same reference. The log ends with the exit code.
define run_symbols
	@mkdir -p $(@D)
	@test -n "$(strip $(1))" || { echo "no RTL files for $@"; exit 1; }
	@{ $(SIMULATOR) sim --top $(BENCH_TOP) --seed 1 --threads 1 --build-threads 1 \
	  --two-state=0 --two-state-module $(TOP) \
	  tb/models/*.v $(1) $(BENCH_FILES) \
	  +test=$* +period_ns=$(BENCH_PERIOD) +print_symbols > $@ 2>&1; echo "exit $$?" >> $@; }
endef

$(SYMBOLS)/release/%.log: FORCE
	$(call run_symbols,$(SYMBOLS_RELEASE_FILES))

$(SYMBOLS)/current/%.log: FORCE
	$(call run_symbols,$(RTL_FILES))
