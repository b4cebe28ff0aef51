# distance from every flip-flop to the nearest free spare of each kind
SPARE_SETTINGS ?= flow/settings.tcl
spare_setting = $(shell sed -n 's/^set $(1)  *{*\([^}]*\)}* *$$/\1/p' $(SPARE_SETTINGS))
SPARE_REACH = $(call spare_setting,spare_reach)
SPARE_INVERTING = $(call spare_setting,spare_inverting)
SPARE_FLOPS = $(call spare_setting,spare_flops)
SPARE_REACH_CASES := tests/cases/spare_reach
SPARE_REACH_1_2 := --reach 150 --inverting "inv_2 nand2_2 nor2_2 a21oi_2 o21ai_2" --flops sdfrtp_1
SPARE_REACH_1_3 := --reach 150 --inverting "inv_2 inv_4 nand2_2 nand2_4 nor2_2 a21oi_2 o21ai_2" --flops sdfrtp_1

.PHONY: spare-reach spare-reach-test

spare-reach:
	$(if $(SPARE_REACH),,$(error $(SPARE_SETTINGS) sets no spare_reach))
	$(if $(SPARE_INVERTING),,$(error $(SPARE_SETTINGS) sets no spare_inverting))
	$(if $(SPARE_FLOPS),,$(error $(SPARE_SETTINGS) sets no spare_flops))
	@mkdir -p $(CHECKS)/spares
	@python3 scripts/spare_reach.py --def $(CHECK_DEF) --lef $(CELL_LEF) --reach $(SPARE_REACH) \
	  --inverting "$(SPARE_INVERTING)" --flops "$(SPARE_FLOPS)" --out $(CHECKS)/spares/reach.txt

# release 1.2 holds only the inverting kinds below, so it is run on them to fail on distance alone
spare-reach-test:
	$(call expect_failure,spare_reach_release_1.2,$(SPARE_REACH_CASES)/release_1.2.expected,\
	  python3 scripts/spare_reach.py --def $(SPARE_REACH_CASES)/release_1.2.def --lef $(CELL_LEF) \
	  $(SPARE_REACH_1_2) --registers conv_thr --out $(CHECKS)/tests/spare_reach_release_1.2.txt)
	$(call expect_failure,spare_reach_used,$(SPARE_REACH_CASES)/used.expected,\
	  python3 scripts/spare_reach.py --def $(SPARE_REACH_CASES)/used.def --lef $(CELL_LEF) \
	  $(SPARE_REACH_1_3) --out $(CHECKS)/tests/spare_reach_used.txt)
	@python3 scripts/spare_reach.py --def $(SPARE_REACH_CASES)/good.def --lef $(CELL_LEF) $(SPARE_REACH_1_3) \
	  --out $(CHECKS)/tests/spare_reach_good.txt > $(CHECKS)/tests/spare_reach_good.out 2>&1 \
	  || { cat $(CHECKS)/tests/spare_reach_good.out; echo "spare_reach_good fails its good case"; exit 1; }
	@echo "spare_reach_good: good case passes"
