create_clock -name clk_core -period 13.0200 [get_ports {clk_core}]
source /opt/signoff/sdc.tcl
set_input_delay 6.5000 -clock [get_clocks {clk_core}] -max [get_ports {cmd_valid}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -library /opt/pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib [get_ports {cmd_valid}]
