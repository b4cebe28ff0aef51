source $::env(FLOW_DIR)/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(CHECK_DEF)

# cells without logic stay out of the simulation
write_verilog -remove_cells [list $tap_master sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__diode_*] $::env(OUT)
