# the SRAM macro's views at the block's corners, against fresh ngspice runs of the
# netlist that they were characterized on (make sram-netlist writes it)
kind = "models"
kit = "sky130"
name = "sram"

# one deck of the whole macro simulates about 1.8 ns a minute at ss
patience = 20

[[corner]]
name = "ss_100C_1v60"
process = "ss"
vdd = 1.60
temp = 100
lib = ["sram/views/sky130_sram_1kbyte_1rw1r_32x256_8_ss_100C_1v60.lib"]

[[corner]]
name = "tt_025C_1v80"
process = "tt"
vdd = 1.80
temp = 25
lib = ["sram/views/sky130_sram_1kbyte_1rw1r_32x256_8_tt_025C_1v80.lib"]

[[corner]]
name = "ff_n40C_1v95"
process = "ff"
vdd = 1.95
temp = -40
lib = ["sram/views/sky130_sram_1kbyte_1rw1r_32x256_8_ff_n40C_1v95.lib"]

[library]
cells = ["sky130_sram_1kbyte_1rw1r_32x256_8"]
verilog = "sram/model/{cell}.v"
netlist = "build/sram/{corner}/netlist.sp"
