SRAM_EXTRACTED := $(SRAM_WORK)/extracted
SRAM_MAG := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/mag
SRAM_MAGICRC := $(PDK_ROOT)/sky130A/libs.tech/magic/sky130A.magicrc

.PHONY: sram-extract sram-extracted-read

sram-extract: $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(SRAM_EXTRACTED)/$(corner)/netlist.sp)

sram_ports = awk 'tolower($$1) == ".subckt" && $$2 == "$(SRAM)" { keep = 1; $$1 = $$2 = ""; print; next } \
  keep && /^\+/ { sub(/^\+/, ""); print; next } { keep = 0 }' $(1) | tr -s ' ' '\n' | grep .

# layout extraction, capacitance only
$(SRAM_EXTRACTED)/layout.spice: sram/extract.tcl $(SRAM_MAG)/$(SRAM).mag
	@mkdir -p $(@D)
	cd $(@D) && /usr/bin/time -f '%e s elapsed, %M kB' -o extract.time \
	  magic -dnull -noconsole -rcfile $(SRAM_MAGICRC) $(abspath sram/extract.tcl) > extract.log 2>&1 \
	  || { tail -20 extract.log; exit 1; }
	@echo "extraction: $$(tail -1 $(@D)/extract.time)"

# the substrate comes out as its own node (VSUBS), which is no port of the macro.
# every body is on vssd1 through the taps, so the substrate capacitors are tied to vssd1
$(SRAM_EXTRACTED)/raw.spice: $(SRAM_EXTRACTED)/layout.spice $(SRAM_SPICE)
	sed '/^C/s/ VSUBS\( \|$$\)/ vssd1\1/' $< > $@.new
	$(call sram_ports,$(SRAM_SPICE)) > $(@D)/ports.kit
	$(call sram_ports,$@.new) > $(@D)/ports.extracted
	diff $(@D)/ports.kit $(@D)/ports.extracted
	mv $@.new $@

$(SRAM_EXTRACTED)/%/netlist.sp: $(SRAM_EXTRACTED)/raw.spice sram/netlist.py
	@mkdir -p $(@D)
	python3 sram/netlist.py --models $(SRAM_MODELS) --corner $(call sram_process,$*) --netlist $< --out $@
	python3 sram/check_netlist.py --models $(SRAM_MODELS) --corner $(call sram_process,$*) \
	  --vdd $(call sram_vdd,$*) --temp $(call sram_temp,$*) --rewritten $@ --work $(SRAM_EXTRACTED)/check/$*

# read arc at tt on both netlists
#
# port 0 writes 0x0000ffff to address 0 and then its complement to address 255,
# while port 1 reads address 0 in the second cycle and address 255 in the third.
# dout1 returns low while the clock is high, because the sense amplifier then
# passes the precharged bit lines, so a falling bit falls after the rising edge
# and its delay from the falling edge is negative. the characterizer takes the
# rise delay for both tables in that case.
SRAM_READ := $(SRAM_EXTRACTED)/read
sram_read_bits := $(shell seq 31 -1 0)
sram_read_half = $(wordlist 1,16,$(sram_read_bits))

define sram_read_deck
* $(SRAM) read arc, tt 1.8 V 25 C
.lib "$(SRAM_MODELS)" tt
.include "$(1)"
.temp 25
.options klu

vvdd vdd 0 1.8
vclk clk 0 pulse(0 1.8 1n 0.15n 0.15n 6.36n 13.02n)
vdr dr 0 pwl(0 0 10.8n 0 10.95n 1.8)
vdf df 0 pwl(0 1.8 10.8n 1.8 10.95n 0)
va0 a0 0 pwl(0 0 10.8n 0 10.95n 1.8)
vcsb1 csb1 0 pwl(0 1.8 10.8n 1.8 10.95n 0)
va1 a1 0 pwl(0 0 23.8n 0 23.95n 1.8)
vcsb0 csb0 0 pwl(0 0 23.8n 0 23.95n 1.8)
vweb0 web0 0 pwl(0 0 23.8n 0 23.95n 1.8)

xsram $(foreach bit,$(sram_read_half),dr) $(foreach bit,$(sram_read_half),df)
+ $(foreach bit,1 2 3 4 5 6 7 8,a0) $(foreach bit,1 2 3 4 5 6 7 8,a1) csb0 csb1 web0 clk clk vdd vdd vdd vdd
+ $(foreach bit,$(sram_read_bits),z$(bit))
+ $(foreach bit,$(sram_read_bits),q$(bit))
+ vdd 0 $(SRAM)
$(foreach bit,$(sram_read_bits),
cq$(bit) q$(bit) 0 17.3f)

.meas tran before_rise find v(q31) at=26.9n
.meas tran before_fall find v(q0) at=26.9n
.meas tran after_rise find v(q31) at=38.9n
.meas tran after_fall find v(q0) at=38.9n
.meas tran read_rise trig v(clk) val=0.9 fall=1 td=33n targ v(q31) val=0.9 rise=1 td=33n
.meas tran read_fall trig v(clk) val=0.9 fall=1 td=33n targ v(q0) val=0.9 fall=1 td=26.5n
.meas tran first_rise trig v(clk) val=0.9 fall=1 td=20n targ v(q0) val=0.9 rise=1 td=20n
.meas tran precharge_fall trig v(clk) val=0.9 rise=1 td=26.5n targ v(q0) val=0.9 fall=1 td=26.5n
.save v(clk) v(q31) v(q0)
.tran 10p 39n 0 100p
.end
endef

sram-extracted-read: $(SRAM_READ)/plain.log $(SRAM_READ)/extracted.log
	@awk 'FNR == 1 { file++ } \
	  /^[a-z_]+ *= *[-+0-9.e]+/ { value[file, $$1] = $$3 } \
	  /^elapsed/ { seconds[file] = $$2 } \
	  END { \
	    printf "%-16s %12s %12s %10s %8s\n", "tt", "plain", "extracted", "change", ""; \
	    count = split("read_rise first_rise read_fall precharge_fall", names); \
	    for (row = 1; row <= count; row++) { \
	      name = names[row]; plain = value[1, name] * 1e12; extracted = value[2, name] * 1e12; \
	      printf "%-16s %9.1f ps %9.1f ps %7.1f ps %7.1f %%\n", name, plain, extracted, \
	        extracted - plain, plain ? 100 * (extracted - plain) / plain : 0 }; \
	    printf "%-16s %10d s %10d s\n", "run", seconds[1], seconds[2]; \
	    for (file = 1; file <= 2; file++) { \
	      for (row = 1; row <= count; row++) \
	        if (value[file, names[row]] == "") { print names[row] " is missing from " ARGV[file]; failed = 1 }; \
	      if (value[file, "before_rise"] > 0.2 || value[file, "before_fall"] < 1.6 || \
	          value[file, "after_rise"] < 1.6 || value[file, "after_fall"] > 0.2) { \
	        print "the reads in " ARGV[file] " did not return the written words"; failed = 1 } }; \
	    exit failed }' $^

sram_read_netlist_plain := $(SRAM_WORK)/tt_025C_1v80/netlist.sp
sram_read_netlist_extracted := $(SRAM_EXTRACTED)/tt_025C_1v80/netlist.sp

# the deck is kept when its text is unchanged, so that the hour of simulation is not rerun
$(SRAM_READ)/%.sp: FORCE | $(SRAM_READ)/
	$(file >$@.new,$(call sram_read_deck,$(sram_read_netlist_$*)))
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SRAM_READ)/plain.log: $(sram_read_netlist_plain)
$(SRAM_READ)/extracted.log: $(sram_read_netlist_extracted)

# no .spiceinit of the project's may reach the simulator, so it runs in its own folder
$(SRAM_READ)/%.log: $(SRAM_READ)/%.sp
	cd $(@D) && /usr/bin/time -f 'elapsed %e s' -o $*.time ngspice -b -o $*.out $*.sp
	cat $(@D)/$*.out $(@D)/$*.time > $@

$(SRAM_READ)/:
	mkdir -p $@

# read delay and read-data window on the extracted netlist at each corner (sram/read_window.py):
# a slow deck whose reads finish before the next edge, and back-to-back reads at 13.02 ns
SRAM_WINDOW := $(SRAM_WORK)/window
SRAM_WINDOW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SRAM_WINDOW_KINDS := slow back-to-back

.PHONY: sram-read-window

sram-read-window: $(foreach corner,$(SRAM_WINDOW_CORNERS),$(foreach kind,$(SRAM_WINDOW_KINDS),$(SRAM_WINDOW)/$(corner)-$(kind).txt))
	@cat $^

# $(1) corner, $(2) kind, $(3) start, $(4) name of the result
define sram_window_rule
$(SRAM_WINDOW)/$(4).txt: $(SRAM_EXTRACTED)/$(1)/netlist.sp sram/read_window.py
	@mkdir -p $$(@D)
	python3 sram/read_window.py --corner $(1) --kind $(2) --start $(3) --netlist $$< --models $(SRAM_MODELS) \
	  --work $(SRAM_WINDOW)/$(4) > $$@.new || { cat $$@.new; exit 1; }
	mv $$@.new $$@
endef
$(foreach corner,$(SRAM_WINDOW_CORNERS),$(foreach kind,$(SRAM_WINDOW_KINDS),\
  $(eval $(call sram_window_rule,$(corner),$(kind),op,$(corner)-$(kind)))))

# shorter decks (sram/read_window.py): the slowest bit of word 255 in one read with a
# long low phase and one deselect edge, and the back-to-back reads. Each runs from the
# operating point and from a supply ramp without one, since the operating point of the
# extracted netlist is slow to find, and the two starts are compared at tt.
SRAM_SHORT := $(foreach corner,$(SRAM_WINDOW_CORNERS),$(foreach start,op ramp,$(corner)-single-$(start))) \
  $(foreach corner,$(SRAM_WINDOW_CORNERS),$(corner)-back-to-back-ramp)

.PHONY: sram-read-short

sram-read-short: $(foreach name,$(SRAM_SHORT),$(SRAM_WINDOW)/$(name).txt)
	@cat $^

$(foreach corner,$(SRAM_WINDOW_CORNERS),$(foreach start,op ramp,\
  $(eval $(call sram_window_rule,$(corner),single,$(start),$(corner)-single-$(start)))))
$(foreach corner,$(SRAM_WINDOW_CORNERS),\
  $(eval $(call sram_window_rule,$(corner),back-to-back,ramp,$(corner)-back-to-back-ramp)))

# the macro's cycle at ss: back-to-back reads at longer periods, and at 13.02 ns with a
# short high phase on both clocks, from a supply ramp
# $(1) period, $(2) high phase, $(3) name of the result
define sram_cycle_rule
$(SRAM_WINDOW)/$(3).txt: $(SRAM_EXTRACTED)/ss_100C_1v60/netlist.sp sram/read_window.py
	@mkdir -p $$(@D)
	python3 sram/read_window.py --corner ss_100C_1v60 --kind back-to-back --start ramp --period $(1) --high $(2) \
	  --netlist $$< --models $(SRAM_MODELS) --work $(SRAM_WINDOW)/$(3) > $$@.new || { cat $$@.new; exit 1; }
	mv $$@.new $$@
endef
SRAM_CYCLES := 13.02:3.5 16:8 20:10
sram_cycle_name = ss_100C_1v60-back-to-back-ramp-$(if $(filter 13.02:3.5,$(1)),13.02-3.5,$(word 1,$(subst :, ,$(1))))
$(foreach cycle,$(SRAM_CYCLES),$(eval $(call sram_cycle_rule,$(word 1,$(subst :, ,$(cycle))),$(word 2,$(subst :, ,$(cycle))),$(call sram_cycle_name,$(cycle)))))

.PHONY: sram-read-cycle
sram-read-cycle: $(foreach cycle,$(SRAM_CYCLES),$(SRAM_WINDOW)/$(call sram_cycle_name,$(cycle)).txt)
	@cat $^
