# distance from every flip-flop to the nearest free spare of each kind, held to the reach of the legs
SPARE_SETTINGS ?= flow/settings.tcl
spare_setting = $(shell sed -n 's/^set $(1)  *{*\([^}]*\)}* *$$/\1/p' $(SPARE_SETTINGS))
SPARE_REACH = $(call spare_setting,spare_reach)
SPARE_INVERTING = $(call spare_setting,spare_inverting)
SPARE_FLOPS = $(call spare_setting,spare_flops)
SPARE_LEFS := --lef $(CELL_LEF) --lef $(SRAM_LEF)
SPARE_INPUTS := --legs flow/leg_reach.tsv $(SPARE_LEFS)
SPARE_REACH_CASES := tests/cases/spare_reach
SPARE_KINDS_1_3 := --reach 150 --inverting "inv_2 inv_4 nand2_2 nand2_4 nor2_2 a21oi_2 o21ai_2" --flops sdfrtp_1
SPARE_REACH_1_2 := --reach 150 --inverting "inv_2 nand2_2" --flops sdfrtp_1 $(SPARE_INPUTS)
SPARE_REACH_1_3 := $(SPARE_KINDS_1_3) $(SPARE_INPUTS)

.PHONY: spare-reach spare-reach-test

spare-reach:
	$(if $(SPARE_REACH),,$(error $(SPARE_SETTINGS) sets no spare_reach))
	$(if $(SPARE_INVERTING),,$(error $(SPARE_SETTINGS) sets no spare_inverting))
	$(if $(SPARE_FLOPS),,$(error $(SPARE_SETTINGS) sets no spare_flops))
	@mkdir -p $(CHECKS)/spares
	@python3 scripts/spare_reach.py --def $(CHECK_DEF) $(SPARE_INPUTS) --reach $(SPARE_REACH) \
	  --inverting "$(SPARE_INVERTING)" --flops "$(SPARE_FLOPS)" --out $(CHECKS)/spares/reach.txt

# release 1.2 holds no inv_4 or nand2_4, so it is judged on the kinds of a reset change ahead of D, where its conv_thr registers fail on distance
spare-reach-test:
	$(call expect_failure,spare_reach_release_1.2,$(SPARE_REACH_CASES)/release_1.2.expected,\
	  python3 scripts/spare_reach.py --def $(SPARE_REACH_CASES)/release_1.2.def $(SPARE_REACH_1_2) \
	  --registers conv_thr --out $(CHECKS)/tests/spare_reach_release_1.2.txt)
	$(call expect_failure,spare_reach_used,$(SPARE_REACH_CASES)/used.expected,\
	  python3 scripts/spare_reach.py --def $(SPARE_REACH_CASES)/used.def $(SPARE_REACH_1_3) \
	  --out $(CHECKS)/tests/spare_reach_used.txt)
	$(call expect_failure,spare_reach_weak_driver,$(SPARE_REACH_CASES)/weak_driver.expected,\
	  python3 scripts/spare_reach.py --def $(SPARE_REACH_CASES)/weak_driver.def $(SPARE_REACH_1_3) \
	  --out $(CHECKS)/tests/spare_reach_weak_driver.txt)
	$(call expect_failure,spare_reach_spare_leg,$(SPARE_REACH_CASES)/spare_leg.expected,\
	  python3 scripts/spare_reach.py --def $(SPARE_REACH_CASES)/spare_leg.def $(SPARE_REACH_1_3) \
	  --out $(CHECKS)/tests/spare_reach_spare_leg.txt)
	$(call expect_failure,spare_reach_short_legs,$(SPARE_REACH_CASES)/short_legs.expected,\
	  python3 scripts/spare_reach.py --def $(SPARE_REACH_CASES)/weak_driver.def $(SPARE_KINDS_1_3) $(SPARE_LEFS) \
	  --legs $(SPARE_REACH_CASES)/short_legs.tsv --out $(CHECKS)/tests/spare_reach_short_legs.txt)
	@python3 scripts/spare_reach.py --def $(SPARE_REACH_CASES)/good.def $(SPARE_REACH_1_3) \
	  --out $(CHECKS)/tests/spare_reach_good.txt > $(CHECKS)/tests/spare_reach_good.out 2>&1 \
	  || { cat $(CHECKS)/tests/spare_reach_good.out; echo "spare_reach_good fails its good case"; exit 1; }
	@echo "spare_reach_good: good case passes"
