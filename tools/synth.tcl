set out_dir $::env(BUILD_DIR)

# libraries, the sram last
set_thread_count $::env(THREADS)
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
# enable flip-flops are barred, since their scan twins are slower than a mux ahead of a scan flip-flop
set_dont_use {
  sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*
}

# registers stay as named in the rtl and never hold their complement
read_rtl -top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# enables of four bits or more become clock gates, whose test enable the scan swap joins
# to scan_en
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_4 -min_bits 4
synthesize -stages $out_dir/synth.stages
report_results
report_cell_usage -flat

write_netlist $out_dir/synth.v
write_register_record $out_dir/synth.registers.tsv
write_hints $out_dir/synth.hints
