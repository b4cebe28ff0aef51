SIMULATOR := poppy

# $(1) folder, $(2) sources, $(3) more options, with the exit code as the last line of the log
define run_fourstate
	@mkdir -p $(1)
	@cd $(1) && { $(SIMULATOR) sim --top ceq_fourstate_tb --seed 1 $(3) $(abspath $(2)) > sim.log 2>&1; echo "exit $$?" >> sim.log; }
endef

# gate-level runs take the kit's own cell models, without timing
FOURSTATE_GATES := -nospecify -DFUNCTIONAL -DUNIT_DELAY=
