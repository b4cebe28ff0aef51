set out_dir $::env(BUILD_DIR)

set_thread_count 4
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(SRAM_LEF)
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*}

read_rtl -top $::env(DESIGN_TOP) -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)

# units stay apart so that the count can be given by unit
set_keep_hierarchy ceq_sample_fifo ceq_chip_writer ceq_searcher ceq_fir ceq_despreader ceq_output ceq_command
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)
synthesize
report_cell_usage
report_design_area
