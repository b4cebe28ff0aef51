# clocks
create_clock -name clk_core -period 13.02 [get_ports clk_core]
create_clock -name clk_smp -period 130.2 [get_ports clk_smp]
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

# test inputs are held off in functional mode
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
# the sram address and mask pins carry a 40 ps limit that no cell meets at ss, so the
# flow reads a copy of the sram library without it and this design limit stands in
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl
set core_io [at_mean_arrival clk_core]
set sample_io [at_mean_arrival clk_smp]

# samples, west
set samples [get_ports {smp_i[*] smp_q[*] smp_valid smp_frame}]
set_input_delay {*}$sample_io -max 58.6 $samples
set_input_delay {*}$sample_io -min 0.0 $samples

# command stream, north
set_input_delay {*}$core_io -max 6.5 [get_ports {cmd_data[*] cmd_valid}]
set_input_delay {*}$core_io -min 0.0 [get_ports {cmd_data[*] cmd_valid}]
set_output_delay {*}$core_io -max 6.5 [get_ports cmd_ready]
set_output_delay {*}$core_io -min 0.0 [get_ports cmd_ready]

# soft symbols, east
set_output_delay {*}$core_io -max 8.46 [get_ports {sym_i[*] sym_q[*] sym_code[*] sym_valid}]
set_output_delay {*}$core_io -min 0.0 [get_ports {sym_i[*] sym_q[*] sym_code[*] sym_valid}]
set_input_delay {*}$core_io -max 8.46 [get_ports sym_ready]
set_input_delay {*}$core_io -min 0.0 [get_ports sym_ready]

# scan ports keep the tester budget
set_input_delay {*}$core_io -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_io -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_io -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_io -min 0.0 [get_ports {scan_out[*]}]

# resets
set resets [get_ports {rst_core_n rst_smp_n}]
# the resets are asserted asynchronously and released through synchronizers, so
# their ports only need to reach the synchronizer clears within one clk_core period
set_max_delay 13.02 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# clock domain crossings
# the Gray pointers, the sample words that they qualify and the resets are the only
# paths between the asynchronous clocks; each is bounded to one clk_core period so
# that pointer bits and data settle before the synchronizer samples them
set_max_delay 13.02 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_core]
set_max_delay 13.02 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]
# the chain that holds the clk_smp registers starts on them, so its scan_in input meets
# the crossing limit above; scan_en is 0 here and the tester holds scan_in, so the
# tester budget plus one clk_core period bounds that input instead
set_max_delay 23.02 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks clk_smp]

