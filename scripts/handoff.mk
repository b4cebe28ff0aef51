HANDOFF_RUN ?=
HANDOFF_COMMIT ?= $(shell git rev-parse --short HEAD)
HANDOFF_WORK ?= build/handoff
HANDOFF_DEF ?= build/flow/final.def
HANDOFF_SYNTH ?= build/flow/synth.v
HANDOFF_REPORT ?= build/signoff/ceq/report.json
HANDOFF_ARRIVALS ?= --arrivals ss build/checks/clocks/arrivals_ss_100C_1v60.tsv \
  --arrivals ff build/checks/clocks/arrivals_ff_n40C_1v95.tsv

.PHONY: handoff-report handoff-report-test

# the figures of one layout run: HANDOFF_RUN names its record and HANDOFF_COMMIT the
# commit whose flow built it, from which the skew schedule is read
handoff-report:
	@test -n "$(HANDOFF_RUN)" || { echo "handoff-report: name the run, such as HANDOFF_RUN=\"run 6\" HANDOFF_COMMIT=e95e08b"; exit 1; }
	python3 scripts/handoff_report.py --run "$(HANDOFF_RUN), commit $(HANDOFF_COMMIT)" --def $(HANDOFF_DEF) \
	  --synth $(HANDOFF_SYNTH) --report $(HANDOFF_REPORT) $(HANDOFF_ARRIVALS) --schedule flow/skew_schedule.tcl \
	  --schedule-commit $(HANDOFF_COMMIT) --out doc/handoff.rst

# the report must refuse its bad case with each expected line and write nothing
HANDOFF_BAD := tests/cases/handoff
handoff-report-test:
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $(HANDOFF_WORK)/bad_handoff.rst
	@if python3 scripts/handoff_report.py --run "bad case" --def $(HANDOFF_BAD)/bad.def --synth $(HANDOFF_BAD)/missing_synth.v \
	  --report $(HANDOFF_BAD)/report.json --arrivals ss $(HANDOFF_BAD)/ss.tsv --arrivals ff $(HANDOFF_BAD)/ff.tsv \
	  --schedule $(HANDOFF_BAD)/schedule.tcl --out $(HANDOFF_WORK)/bad_handoff.rst > $(HANDOFF_WORK)/bad.out 2>&1; then \
	  cat $(HANDOFF_WORK)/bad.out; echo "handoff_report passed its bad case"; exit 1; fi
	@while read -r line; do grep -qF "$$line" $(HANDOFF_WORK)/bad.out || { cat $(HANDOFF_WORK)/bad.out; \
	  echo "handoff_report missed: $$line"; exit 1; }; done < $(HANDOFF_BAD)/bad.expected
	@if [ -e $(HANDOFF_WORK)/bad_handoff.rst ]; then echo "handoff_report wrote its output from a bad case"; exit 1; fi
	@echo "handoff_report: bad case fails as expected"
