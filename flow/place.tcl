source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl

if {$::env(PLACE_PART) eq "global"} {
  open_stage 4_pdn
  read_constraints

  set_placement_padding -global -left $place_padding -right $place_padding
  global_placement -density $place_density -skip_io

  stitch_scan_chains $scan_chains $scan_lockup $scan_offset_groups $scan_first_stage
  buffer_scan_enable $scan_buffer $scan_enable_fanout
  global_connect

  save_stage 5_1_global
  write_verilog -remove_cells [list $tap_master] $build_dir/5_1_global.v
} else {
  open_stage 5_1_global
  read_constraints
  source $::env(FLOW_DIR)/spares.tcl

  # repair
  set_dont_use $dont_use
  estimate_parasitics -placement
  set_max_fanout $max_fanout [current_design]
  repair_design
  set_placement_padding -global -left $place_padding -right $place_padding
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup
  detailed_placement
  optimize_mirroring
  global_connect
  check_placement

  # reports at ss with derates and uncertainty, clocks still ideal
  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 20 -format end > $build_dir/5_place.endpoints.rpt
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} > $build_dir/5_place.paths.rpt
  report_worst_slack -max
  report_tns
  report_design_area

  save_stage 5_place
  write_verilog -remove_cells [list $tap_master] $build_dir/5_place.v
}
