# burst_restart: a sample-side reset or an early frame marker while a burst leaves; the burst
# leaves whole or not at all and the restart counts once. The despreader from before the mend,
# which cut.patch puts back in a copy of the rtl, must fail with the lines of cut.expected

BURST_RESTART_DIR := $(abspath build/checks/burst_restart)
BURST_RESTART_CASE := tests/cases/burst_restart
BURST_RESTART_THREADS ?= 4
BURST_RESTART_TIMEOUT ?= 300
BURST_RESTART_SOURCES := tb/ceq_burst_restart_tb.sv
# single-path samples of the fullscale case
BURST_RESTART_STIMULUS := tests/cases/fullscale/stimulus.hex
# four resets at a word of the burst, the marker of the report and two sweeps of nine
BURST_RESTART_CASES := 23

.PHONY: check-burst-restart check-burst-restart-test

# The bench on the rtl files $(1), built in $(2), again only when a source or the command
# changes. Verilator's own make is kept from this make's flags.
define burst_restart_bench
	@mkdir -p $(2)
	@command="verilator --binary --timing -j $(BURST_RESTART_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module ceq_burst_restart_tb --Mdir $(2)/obj -o bench tb/models/*.v $(1) $(BURST_RESTART_SOURCES)"; \
	  sum=$$({ echo "$$command"; cat tb/models/*.v $(1) $(BURST_RESTART_SOURCES); } | sha256sum); \
	  if [ -x $(2)/obj/bench ] && [ "$$sum" = "$$(cat $(2)/bench.sum 2>/dev/null)" ]; then exit 0; fi; \
	  rm -rf $(2)/obj $(2)/bench.sum; echo "burst_restart: building the bench in $(2)"; \
	  env -u MAKEFLAGS -u MFLAGS $$command > $(2)/build.log 2>&1 \
	    || { tail -20 $(2)/build.log; echo "$(2): bench build failed"; exit 1; }; \
	  echo "$$sum" > $(2)/bench.sum
endef

# every case on the bench in the folder $(1); Verilator's report lines start with "- "
burst_restart_run = ( test -f $(BURST_RESTART_STIMULUS) || { echo "$(BURST_RESTART_STIMULUS) is missing"; exit 1; }; \
  cd $(1) || exit 1; start=$$(date +%s.%N); \
  timeout $(BURST_RESTART_TIMEOUT) ./obj/bench +stimulus=$(abspath $(BURST_RESTART_STIMULUS)) \
    +period_ns=$(BENCH_PERIOD) > run.log 2>&1; \
  status=$$?; wall=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { printf "%.1f", b - a }'); \
  last=$$(grep -v '^- ' run.log | tail -n 1); \
  grep -E '^(BURST|burst_restart: )' run.log; \
  passed=$$(grep -c '^BURST_RESTART PASS ' run.log); \
  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && [ $$passed -eq $(BURST_RESTART_CASES) ] \
    && ! grep -q 'FAIL\|Error\|Fatal\|Assertion' run.log; \
  then echo "burst_restart $(2): PASS, $$passed cases in $$wall s"; \
  else echo "burst_restart $(2): FAIL with exit $$status, $$passed of $(BURST_RESTART_CASES) cases passed in $$wall s, \
see $(1)/run.log"; exit 1; fi )

check-burst-restart:
	$(call burst_restart_bench,$(RELEASED_RTL_FILES),$(BURST_RESTART_DIR)/rtl)
	@$(call burst_restart_run,$(BURST_RESTART_DIR)/rtl,on rtl/)

# The failure report of expect_failure is kept in this check's own folder.
check-burst-restart-test: CHECKS := $(BURST_RESTART_DIR)
check-burst-restart-test:
	@rm -rf $(BURST_RESTART_DIR)/cut/rtl
	@mkdir -p $(BURST_RESTART_DIR)/cut
	@cp -r rtl $(BURST_RESTART_DIR)/cut/rtl
	@patch --fuzz=0 -p1 -d $(BURST_RESTART_DIR)/cut < $(BURST_RESTART_CASE)/cut.patch \
	  > $(BURST_RESTART_DIR)/cut/patch.log \
	  || { cat $(BURST_RESTART_DIR)/cut/patch.log; echo "$(BURST_RESTART_CASE)/cut.patch does not apply to rtl/"; exit 1; }
	$(call burst_restart_bench,$(addprefix $(BURST_RESTART_DIR)/cut/,$(RELEASED_RTL_FILES)),$(BURST_RESTART_DIR)/cut)
	$(call expect_failure,burst_restart_cut,$(BURST_RESTART_CASE)/cut.expected,\
	  $(call burst_restart_run,$(BURST_RESTART_DIR)/cut,on the despreader before the mend))
