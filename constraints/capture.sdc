# clocks
# the tester pulses both clock pins from one clock for the capture edge, so the two
# clocks keep their functional names and are timed as one synchronous pair; the fifo's
# pointers and words then become single-cycle paths between two trees
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_smp -period 40.0 [get_ports clk_smp]
set_clock_uncertainty -setup 0.39 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the sram has a typical view only, so its arcs get twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# capture through the functional paths with the reset synchronizers bypassed
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
# the tester holds both resets released through capture, since with scan_mode set
# they reach every register clear without a synchronizer
set_case_analysis 1 [get_ports {rst_core_n rst_smp_n}]

# drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl
set core_io [at_mean_arrival clk_core]
set sample_io [at_mean_arrival clk_smp]

# tester budget on every timed port
set sample_inputs [get_ports {smp_i[*] smp_q[*] smp_valid smp_frame}]
set core_inputs [get_ports {cmd_data[*] cmd_valid sym_ready scan_in[*]}]
set_input_delay {*}$sample_io -max 10.0 $sample_inputs
set_input_delay {*}$sample_io -min 0.0 $sample_inputs
set_input_delay {*}$core_io -max 10.0 $core_inputs
set_input_delay {*}$core_io -min 0.0 $core_inputs
set_output_delay {*}$core_io -max 10.0 [all_outputs]
set_output_delay {*}$core_io -min 0.0 [all_outputs]
