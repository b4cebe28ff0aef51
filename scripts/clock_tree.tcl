source $::env(FLOW_DIR)/settings.tcl
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $::env(SRAM_LIB)
read_def $::env(CHECK_DEF)

read_sdc $::env(SDC_FUNC)
source $rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers

# tree
set_dont_use $dont_use
estimate_parasitics -placement
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_skew

write_def $out_dir/clock_tree.def
