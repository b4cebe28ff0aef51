source $::env(FLOW_DIR)/scenes.tcl
set ::clock_tree_built 1
open_stage 8_eco
read_scenes

# filler cells, then metal fill up to each layer's least density
filler_placement $fill_masters
global_connect
density_fill -rules $fill_rules
check_placement

# checks of the final layout
check_antennas
wiring_check
routing_check $build_dir/final.drc.rpt

extract_scenes final
report_clock_figures {clk_core clk_smp} [scheduled_registers]
report_slack
report_macro_slack
report_macro_clocks
report_offset_table
report_macro_pin_slew
lift_case_analysis
report_check_types -max_slew -max_capacitance -max_fanout -violators
reread_constraints
report_design_area
report_checks -path_delay max -scenes func_ss -group_path_count 10 -format end > $build_dir/final.setup.rpt
report_checks -path_delay min -scenes func_ff -group_path_count 10 -format end > $build_dir/final.hold.rpt

save_stage final
write_verilog -remove_cells [list $tap_master] $build_dir/final.v
