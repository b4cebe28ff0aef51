# status_decision: status registers 2 and 3 read across each decision point at both lane counts;
# every read gives the last decision's fields or the new ones. The searcher from before the mend,
# which cut.patch puts back in a copy of the rtl, must fail with the lines of cut.expected

STATUS_DECISION_DIR := $(abspath build/checks/status_decision)
STATUS_DECISION_CASE := tests/cases/status_decision
STATUS_DECISION_THREADS ?= 4
STATUS_DECISION_TIMEOUT ?= 300
STATUS_DECISION_LANES := 3 4
STATUS_DECISION_SOURCES := tb/ceq_status_decision_tb.sv
STATUS_DECISION_STIMULUS := $(STATUS_DECISION_CASE)/stimulus.hex
STATUS_DECISION_DECISIONS := $(STATUS_DECISION_CASE)/decisions.hex
# four decisions and two registers at each lane count
STATUS_DECISION_CASES := 8

.PHONY: status-decision-case check-status-decision check-status-decision-test

status-decision-case:
	python3 model/gen_status_decision.py

# The bench on the rtl files $(1) at each lane count, built in $(2)/lanesN, again only when a
# source or the command changes. Verilator's own make is kept from this make's flags.
define status_decision_bench
	@for lanes in $(STATUS_DECISION_LANES); do \
	  folder=$(2)/lanes$$lanes; mkdir -p $$folder; \
	  command="verilator --binary --timing -j $(STATUS_DECISION_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint \
	    -Wno-style --top-module ceq_status_decision_tb -GLANES=$$lanes --Mdir $$folder/obj -o bench tb/models/*.v $(1) \
	    $(STATUS_DECISION_SOURCES)"; \
	  sum=$$({ echo "$$command"; cat tb/models/*.v $(1) $(STATUS_DECISION_SOURCES); } | sha256sum); \
	  if [ -x $$folder/obj/bench ] && [ "$$sum" = "$$(cat $$folder/bench.sum 2>/dev/null)" ]; then continue; fi; \
	  rm -rf $$folder/obj $$folder/bench.sum; echo "status_decision: building the bench in $$folder"; \
	  env -u MAKEFLAGS -u MFLAGS $$command > $$folder/build.log 2>&1 \
	    || { tail -20 $$folder/build.log; echo "$$folder: bench build failed"; exit 1; }; \
	  echo "$$sum" > $$folder/bench.sum; \
	done
endef

# every case on the benches in the folder $(1); Verilator's report lines start with "- "
status_decision_run = ( for file in $(STATUS_DECISION_STIMULUS) $(STATUS_DECISION_DECISIONS); do \
    test -f $$file || { echo "$$file is missing"; exit 1; }; done; \
  failed=""; \
  for lanes in $(STATUS_DECISION_LANES); do \
    folder=$(1)/lanes$$lanes; \
    cd $$folder || exit 1; start=$$(date +%s.%N); \
    timeout $(STATUS_DECISION_TIMEOUT) ./obj/bench +stimulus=$(abspath $(STATUS_DECISION_STIMULUS)) \
      +decisions=$(abspath $(STATUS_DECISION_DECISIONS)) +period_ns=$(BENCH_PERIOD) > run.log 2>&1; \
    status=$$?; wall=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { printf "%.1f", b - a }'); \
    last=$$(grep -v '^- ' run.log | tail -n 1); \
    grep -E '^(STATUS_DECISION|status_decision: |  lanes=)' run.log; \
    passed=$$(grep -c '^STATUS_DECISION PASS ' run.log); \
    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && [ $$passed -eq $(STATUS_DECISION_CASES) ] \
      && ! grep -q 'FAIL\|Error\|Fatal\|Assertion' run.log; \
    then echo "status_decision lanes=$$lanes $(2): PASS, $$passed cases in $$wall s"; \
    else echo "status_decision lanes=$$lanes $(2): FAIL with exit $$status, $$passed of $(STATUS_DECISION_CASES) cases \
passed in $$wall s, see $$folder/run.log"; failed="$$failed $$lanes"; fi; \
  done; \
  if [ -n "$$failed" ]; then echo "status_decision $(2): FAIL at LANES =$$failed"; exit 1; fi )

check-status-decision:
	$(call status_decision_bench,$(RELEASED_RTL_FILES),$(STATUS_DECISION_DIR)/rtl)
	@$(call status_decision_run,$(STATUS_DECISION_DIR)/rtl,on rtl/)

# The failure report of expect_failure is kept in this check's own folder.
check-status-decision-test: CHECKS := $(STATUS_DECISION_DIR)
check-status-decision-test:
	@rm -rf $(STATUS_DECISION_DIR)/cut/rtl
	@mkdir -p $(STATUS_DECISION_DIR)/cut
	@cp -r rtl $(STATUS_DECISION_DIR)/cut/rtl
	@patch --fuzz=0 -p1 -d $(STATUS_DECISION_DIR)/cut < $(STATUS_DECISION_CASE)/cut.patch \
	  > $(STATUS_DECISION_DIR)/cut/patch.log \
	  || { cat $(STATUS_DECISION_DIR)/cut/patch.log; echo "$(STATUS_DECISION_CASE)/cut.patch does not apply to rtl/"; exit 1; }
	$(call status_decision_bench,$(addprefix $(STATUS_DECISION_DIR)/cut/,$(RELEASED_RTL_FILES)),$(STATUS_DECISION_DIR)/cut)
	$(call expect_failure,status_decision_cut,$(STATUS_DECISION_CASE)/cut.expected,\
	  $(call status_decision_run,$(STATUS_DECISION_DIR)/cut,on the searcher before the mend))
