SIMULATOR := poppy

# $(1) folder, $(2) sources, $(3) more options, with the exit code as the last line of the log
define run_fourstate
	@mkdir -p $(1)
	@cd $(1) && { $(SIMULATOR) sim --top ceq_fourstate_tb --seed 1 $(3) $(abspath $(2)) > sim.log 2>&1; echo "exit $$?" >> sim.log; }
endef

# gate-level runs take the kit's own cell models, without timing
FOURSTATE_GATES := -nospecify -DFUNCTIONAL -DUNIT_DELAY=

# the testbench's own runs in four states, each log ending with the exit code; the
# simulator exits 0 where the bench stops on a failure, so the verdict is read from the log
FOURSTATE_BENCH := $(abspath build/checks/fourstate_bench)

$(FOURSTATE_BENCH)/%.log: FORCE
	@mkdir -p $(@D)
	@{ $(SIMULATOR) sim --top $(BENCH_TOP) --seed 1 --threads 1 tb/models/*.v $(RTL_FILES) $(BENCH_FILES) \
	  +test=$* +period_ns=$(BENCH_PERIOD) > $@ 2>&1; echo "exit $$?" >> $@; }
