SIMULATOR ?= poppy
DESIGN_JSON ?= design.json

json_path = $(shell python3 -c 'import functools, json, sys; value = functools.reduce(lambda value, key: value[int(key)] \
  if isinstance(value, list) else value[key], sys.argv[2:], json.load(open(sys.argv[1]))); \
  print(" ".join(map(str, value)) if isinstance(value, list) else value)' $(DESIGN_JSON) $(1))

# the same values as the Makefile, for the parallel runs that read this file alone
ifndef TOP
TOP := $(call json_path,top)
endif
ifndef RTL_FILES
RTL_FILES := $(call json_path,files)
endif
BENCH_TOP := $(call json_path,bench top)
BENCH_FILES := $(call json_path,bench files)
BENCH_PERIOD := $(call json_path,clocks 0 period_ns)

RANDOM_START := $(abspath build/checks/random_start)
RANDOM_START_SEEDS := 11 29
RANDOM_START_RUNS := workload switch forced eq_fast eq_slow eq_phase gaps fullscale backpressure resets commands
RANDOM_START_JOBS ?= 4
RANDOM_START_LOGS := $(foreach seed,$(RANDOM_START_SEEDS),$(foreach run,$(RANDOM_START_RUNS),$(RANDOM_START)/$(seed)/$(run).log))

.PHONY: check-random-start check-random-start-test random-start-runs FORCE
FORCE:

random-start-runs: $(RANDOM_START_LOGS)

# The block runs in two states from a start state drawn from the seed, memory arrays included,
# while the bench starts as in its normal runs. The log ends with the exit code, and the
# symbols that the bench prints are taken from it.
$(RANDOM_START)/%.log: FORCE
	@mkdir -p $(@D)
	@rm -f $(basename $@).sym
	@{ $(SIMULATOR) sim --top $(BENCH_TOP) --seed 1 --threads 1 \
	  --two-state=random:$(notdir $(@D)) --two-state-module $(TOP) \
	  tb/models/*.v $(RTL_FILES) $(BENCH_FILES) \
	  +test=$(notdir $*) +period_ns=$(BENCH_PERIOD) +print_symbols > $@ 2>&1; echo "exit $$?" >> $@; }
	@sed -n 's/^SYMBOL //p' $@ > $(basename $@).sym

check-random-start:
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory -f tools/randomstart.mk -j $(RANDOM_START_JOBS) random-start-runs || exit 1; \
	  echo "random start: $(words $(RANDOM_START_LOGS)) runs in $$(( $$(date +%s) - start )) s"
	@python3 scripts/check_random_start.py $(RANDOM_START) --seeds $(RANDOM_START_SEEDS) --runs $(RANDOM_START_RUNS)

check-random-start-test:
	$(call expect_failure,random_start,tests/cases/random_start/bad.expected,\
	  python3 scripts/check_random_start.py tests/cases/random_start --seeds 1 2 --runs eq_fast eq_slow forced)
