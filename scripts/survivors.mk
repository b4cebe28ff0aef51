# testbench runs for mutants that the sign-off's runs leave alive, each with the patch
# of the mutant it must catch
SURVIVORS := $(abspath build/checks/survivors)
SURVIVOR_CASES := thresholds
SURVIVOR_THREADS ?= 3
SURVIVOR_TIMEOUT ?= 300

# The bench accepts only its own test names, and reads tests/cases/NAME/ from the folder
# it runs in. Each case therefore runs from a folder of its own, where the folder of the
# commands test is a link to the case, and takes that test's settings.
SURVIVOR_SETTINGS := commands

# The bench on the rtl files $(1), built in $(2). Verilator's own make is kept from this
# make's flags, because they can hold an --eval that includes this file by a relative path.
define survivor_bench
	@rm -rf $(2)/obj
	@mkdir -p $(2)
	@env -u MAKEFLAGS -u MFLAGS verilator --binary --timing -j $(SURVIVOR_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(call json_path,bench top) --Mdir $(2)/obj -o bench tb/models/*.v $(1) $(call json_path,bench files) \
	  > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; echo "$(2): bench build failed"; exit 1; }
endef

# case $(2) on the bench $(1), run in $(3). Verilator's own report lines follow the bench's
# last line and are left out of the verdict.
survivor_run = ( test -f tests/cases/$(2)/expected.hex || { echo "$(2): no case files"; exit 1; }; \
  mkdir -p $(3)/tests/cases && ln -sfn $(abspath tests/cases/$(2)) $(3)/tests/cases/$(SURVIVOR_SETTINGS) \
  && cd $(3) || exit 1; \
  timeout $(SURVIVOR_TIMEOUT) $(1) +test=$(SURVIVOR_SETTINGS) +period_ns=$(BENCH_PERIOD) > run.log 2>&1; \
  status=$$?; last=$$(grep -v '^- ' run.log | tail -n 1); \
  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'Error\|BENCH FAIL\|Assertion' run.log; \
  then echo "$(2): pass"; \
  else grep -m3 'Error\|BENCH FAIL\|Assertion\|watchdog' run.log; echo "$(2): FAIL with exit $$status, see $(3)/run.log"; \
  exit 1; fi )

.PHONY: check-survivors check-survivors-test

$(SURVIVORS)/obj/bench: design.json tb/ceq_tb.sv $(wildcard rtl/*.sv tb/models/*.v)
	$(call survivor_bench,$(RTL_FILES),$(SURVIVORS))

check-survivors: $(SURVIVORS)/obj/bench
	@failed=""; for case in $(SURVIVOR_CASES); do \
	  $(call survivor_run,$<,$$case,$(SURVIVORS)/$$case) || failed="$$failed $$case"; done; \
	if [ -n "$$failed" ]; then echo "check_survivors: FAIL,$$failed"; exit 1; fi; \
	echo "check_survivors: PASS, $(SURVIVOR_CASES) with the $(SURVIVOR_SETTINGS) settings"

# each mutant on a copy of the rtl, where the cases must fail with the lines of its .expected file
define survivor_case
	@rm -rf $(SURVIVORS)/$(1)
	@mkdir -p $(SURVIVORS)/$(1)
	@cp -r rtl $(SURVIVORS)/$(1)/rtl
	@patch --quiet --fuzz=0 -p1 -d $(SURVIVORS)/$(1) < tests/cases/survivors/$(1).patch \
	  || { echo "$(1): the patch does not apply"; exit 1; }
	$(call survivor_bench,$(addprefix $(SURVIVORS)/$(1)/,$(RTL_FILES)),$(SURVIVORS)/$(1))
	$(call expect_failure,survivors_$(1),tests/cases/survivors/$(1).expected,\
	  { failed=0; for case in $(SURVIVOR_CASES); do \
	    $(call survivor_run,$(SURVIVORS)/$(1)/obj/bench,$$case,$(SURVIVORS)/$(1)/$$case) || failed=1; done; \
	    [ $$failed -eq 0 ]; })
endef

check-survivors-test:
	$(call survivor_case,eq_shift_bit1)
	$(call survivor_case,spread_off_bit1)
	@echo "check_survivors_test: PASS, every mutant caught"
