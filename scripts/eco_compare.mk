# the ECO layout against the release it starts from: the change report of both DEFs, which
# writes the regions the routing may change, then the layer by layer XOR of both GDS files.
ECO_BASE_DEF ?= build/flow/final.def
ECO_DEF ?= build/eco/final.def
ECO_BASE_GDS ?= build/flow/final.gds
ECO_GDS ?= build/eco/final.gds
ECO_COMPARE ?= build/eco/compare
ECO_REGIONS ?= $(ECO_COMPARE)/regions.tsv
# the sign-off's report.json of the ECO run, whose frozen figures are read when it is given
ECO_SIGNOFF_REPORT ?=
ECO_SPARES_USED ?= 12
ECO_MARGIN ?= 10
ECO_THREADS ?= 4
ECO_PYTHON ?= $(or $(PYTHON_EXE),python3)

ECO_LAYER_NAMES := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp
ECO_BASE_LAYERS := nwell pwell dnwell diff tap poly licon1 li1 nsdm psdm hvtp hvtr lvtn ldntm hvi tunm npc
ECO_ROUTING_LAYERS := mcon met1 via met2 via2 met3 via3 met4
ECO_ROUTING_PURPOSES := drawing pin label fill
ECO_RULES = --layer-names $(ECO_LAYER_NAMES) --layer-map flow/gds_layers.map --base-layers $(ECO_BASE_LAYERS) \
  --routing-layers $(ECO_ROUTING_LAYERS) --routing-purposes $(ECO_ROUTING_PURPOSES) --threads $(ECO_THREADS)

.PHONY: eco-report gds-xor gds-xor-test eco-report-test

eco_report_run = python3 scripts/eco_report.py --start $(ECO_BASE_DEF) --eco $(ECO_DEF) --lef $(CELL_LEF) $(SRAM_LEF) \
  $(if $(ECO_SIGNOFF_REPORT),--signoff $(ECO_SIGNOFF_REPORT)) --spares-used $(ECO_SPARES_USED) \
  --margin $(ECO_MARGIN) --regions $(ECO_REGIONS) --out $(ECO_COMPARE)/eco_report.txt

eco-report:
	@mkdir -p $(ECO_COMPARE)
	$(eco_report_run)

# the report writes the regions only when it passes, so a failed report stops the XOR
$(ECO_REGIONS): $(ECO_BASE_DEF) $(ECO_DEF) scripts/eco_report.py
	@mkdir -p $(ECO_COMPARE)
	$(eco_report_run)

gds-xor: $(ECO_REGIONS)
	$(ECO_PYTHON) scripts/gds_xor.py --start $(ECO_BASE_GDS) --eco $(ECO_GDS) --regions $(ECO_REGIONS) \
	  $(ECO_RULES) --out $(ECO_COMPARE)

# small layouts written by the case generator: a change inside the region passes, and a
# poly change, a met2 change outside the region, a layer without a name and a missing
# file each fail
ECO_CASES := $(CHECKS)/tests/eco_xor

$(ECO_CASES)/start.gds: tests/cases/eco_xor/make_cases.py
	@$(ECO_PYTHON) tests/cases/eco_xor/make_cases.py $(@D)

gds-xor-test: $(ECO_CASES)/start.gds
	@$(ECO_PYTHON) scripts/gds_xor.py --start $(ECO_CASES)/start.gds --eco $(ECO_CASES)/inside.gds \
	  --regions $(ECO_CASES)/regions.tsv $(ECO_RULES) --out $(ECO_CASES)/inside > $(ECO_CASES)/inside.out 2>&1 \
	  || { cat $(ECO_CASES)/inside.out; echo "gds_xor_inside: a change inside the allowed region failed"; exit 1; }
	@echo "gds_xor_inside: a change inside the allowed region passes"
	$(call expect_failure,gds_xor_poly,tests/cases/eco_xor/poly.expected,\
	  $(ECO_PYTHON) scripts/gds_xor.py --start $(ECO_CASES)/start.gds --eco $(ECO_CASES)/poly.gds \
	  --regions $(ECO_CASES)/regions.tsv $(ECO_RULES) --out $(ECO_CASES)/poly)
	$(call expect_failure,gds_xor_outside,tests/cases/eco_xor/outside.expected,\
	  $(ECO_PYTHON) scripts/gds_xor.py --start $(ECO_CASES)/start.gds --eco $(ECO_CASES)/outside.gds \
	  --regions $(ECO_CASES)/regions.tsv $(ECO_RULES) --out $(ECO_CASES)/outside)
	$(call expect_failure,gds_xor_unnamed,tests/cases/eco_xor/unnamed.expected,\
	  $(ECO_PYTHON) scripts/gds_xor.py --start $(ECO_CASES)/start.gds --eco $(ECO_CASES)/unnamed.gds \
	  --regions $(ECO_CASES)/regions.tsv $(ECO_RULES) --out $(ECO_CASES)/unnamed)
	$(call expect_failure,gds_xor_missing,tests/cases/eco_xor/missing.expected,\
	  $(ECO_PYTHON) scripts/gds_xor.py --start $(ECO_CASES)/start.gds --eco $(ECO_CASES)/missing.gds \
	  --regions $(ECO_CASES)/regions.tsv $(ECO_RULES) --out $(ECO_CASES)/missing)

eco-report-test: $(ECO_CASES)/start.gds
	@python3 scripts/eco_report.py --start $(ECO_CASES)/start.def --eco $(ECO_CASES)/eco.def --lef $(CELL_LEF) \
	  --spares-used 1 --regions $(ECO_CASES)/eco_regions.tsv --out $(ECO_CASES)/eco_report.txt > /dev/null \
	  || { cat $(ECO_CASES)/eco_report.txt; echo "eco_report_clean: a clean ECO failed"; exit 1; }
	@echo "eco_report_clean: a clean ECO passes"
	$(call expect_failure,eco_report,tests/cases/eco_xor/report.expected,\
	  python3 scripts/eco_report.py --start $(ECO_CASES)/start.def --eco $(ECO_CASES)/bad.def --lef $(CELL_LEF) \
	  --signoff $(ECO_CASES)/bad_report.json --spares-used 1 --regions $(ECO_CASES)/bad_regions.tsv \
	  --out $(ECO_CASES)/bad_report.txt)
