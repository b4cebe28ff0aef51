# input slews in ns and dout loads in fF, over the range that the routed block presents
# at the SRAM pins (make sram-pins), with the loads wide enough that the limit that the
# view sets at its last load index leaves room for spare-cell legs
SRAM_SLEWS_ss_100C_1v60 := 0.05,0.2,0.65
SRAM_LOADS_ss_100C_1v60 := 2,30
SRAM_SLEWS_tt_025C_1v80 := 0.04,0.15,0.45
SRAM_LOADS_tt_025C_1v80 := 2,30
SRAM_SLEWS_ff_n40C_1v95 := 0.02,0.1,0.26
SRAM_LOADS_ff_n40C_1v95 := 2,30
